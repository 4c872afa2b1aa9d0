# Supply feed points at the bumps, written by scripts/power_sources.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 9.160, 17.000],
  ["M9", 9.160, 19.000],
  ["M9", 9.160, 21.000],
  ["M9", 9.160, 23.000],
  ["M9", 9.160, 25.000],
  ["M9", 9.160, 27.000],
  ["M9", 9.160, 29.000],
  ["M9", 9.160, 31.000],
  ["M9", 9.160, 33.000],
  ["M9", 59.160, 17.000],
  ["M9", 59.160, 19.000],
  ["M9", 59.160, 21.000],
  ["M9", 59.160, 23.000],
  ["M9", 59.160, 25.000],
  ["M9", 59.160, 27.000],
  ["M9", 59.160, 29.000],
  ["M9", 59.160, 31.000],
  ["M9", 59.160, 33.000],
  ["M9", 109.160, 17.000],
  ["M9", 109.160, 19.000],
  ["M9", 109.160, 21.000],
  ["M9", 109.160, 23.000],
  ["M9", 109.160, 25.000],
  ["M9", 109.160, 27.000],
  ["M9", 109.160, 29.000],
  ["M9", 109.160, 31.000],
  ["M9", 109.160, 33.000],
  ["M9", 159.160, 17.000],
  ["M9", 159.160, 19.000],
  ["M9", 159.160, 21.000],
  ["M9", 159.160, 23.000],
  ["M9", 159.160, 25.000],
  ["M9", 159.160, 27.000],
  ["M9", 159.160, 29.000],
  ["M9", 159.160, 31.000],
  ["M9", 159.160, 33.000],
  ["M9", 9.160, 67.000],
  ["M9", 9.160, 69.000],
  ["M9", 9.160, 71.000],
  ["M9", 9.160, 73.000],
  ["M9", 9.160, 75.000],
  ["M9", 9.160, 77.000],
  ["M9", 9.160, 79.000],
  ["M9", 9.160, 81.000],
  ["M9", 9.160, 83.000],
  ["M9", 59.160, 67.000],
  ["M9", 59.160, 69.000],
  ["M9", 59.160, 71.000],
  ["M9", 59.160, 73.000],
  ["M9", 59.160, 75.000],
  ["M9", 59.160, 77.000],
  ["M9", 59.160, 79.000],
  ["M9", 59.160, 81.000],
  ["M9", 59.160, 83.000],
  ["M9", 109.160, 67.000],
  ["M9", 109.160, 69.000],
  ["M9", 109.160, 71.000],
  ["M9", 109.160, 73.000],
  ["M9", 109.160, 75.000],
  ["M9", 109.160, 77.000],
  ["M9", 109.160, 79.000],
  ["M9", 109.160, 81.000],
  ["M9", 109.160, 83.000],
  ["M9", 159.160, 67.000],
  ["M9", 159.160, 69.000],
  ["M9", 159.160, 71.000],
  ["M9", 159.160, 73.000],
  ["M9", 159.160, 75.000],
  ["M9", 159.160, 77.000],
  ["M9", 159.160, 79.000],
  ["M9", 159.160, 81.000],
  ["M9", 159.160, 83.000],
  ["M9", 9.160, 117.000],
  ["M9", 9.160, 119.000],
  ["M9", 9.160, 121.000],
  ["M9", 9.160, 123.000],
  ["M9", 9.160, 125.000],
  ["M9", 9.160, 127.000],
  ["M9", 9.160, 129.000],
  ["M9", 9.160, 131.000],
  ["M9", 9.160, 133.000],
  ["M9", 59.160, 117.000],
  ["M9", 59.160, 119.000],
  ["M9", 59.160, 121.000],
  ["M9", 59.160, 123.000],
  ["M9", 59.160, 125.000],
  ["M9", 59.160, 127.000],
  ["M9", 59.160, 129.000],
  ["M9", 59.160, 131.000],
  ["M9", 59.160, 133.000],
  ["M9", 109.160, 117.000],
  ["M9", 109.160, 119.000],
  ["M9", 109.160, 121.000],
  ["M9", 109.160, 123.000],
  ["M9", 109.160, 125.000],
  ["M9", 109.160, 127.000],
  ["M9", 109.160, 129.000],
  ["M9", 109.160, 131.000],
  ["M9", 109.160, 133.000],
  ["M9", 159.160, 117.000],
  ["M9", 159.160, 119.000],
  ["M9", 159.160, 121.000],
  ["M9", 159.160, 123.000],
  ["M9", 159.160, 125.000],
  ["M9", 159.160, 127.000],
  ["M9", 159.160, 129.000],
  ["M9", 159.160, 131.000],
  ["M9", 159.160, 133.000],
  ["M9", 9.160, 167.000],
  ["M9", 9.160, 169.000],
  ["M9", 9.160, 171.000],
  ["M9", 9.160, 173.000],
  ["M9", 9.160, 175.000],
  ["M9", 9.160, 177.000],
  ["M9", 9.160, 179.000],
  ["M9", 9.160, 181.000],
  ["M9", 9.160, 183.000],
  ["M9", 59.160, 167.000],
  ["M9", 59.160, 169.000],
  ["M9", 59.160, 171.000],
  ["M9", 59.160, 173.000],
  ["M9", 59.160, 175.000],
  ["M9", 59.160, 177.000],
  ["M9", 59.160, 179.000],
  ["M9", 59.160, 181.000],
  ["M9", 59.160, 183.000],
  ["M9", 109.160, 167.000],
  ["M9", 109.160, 169.000],
  ["M9", 109.160, 171.000],
  ["M9", 109.160, 173.000],
  ["M9", 109.160, 175.000],
  ["M9", 109.160, 177.000],
  ["M9", 109.160, 179.000],
  ["M9", 109.160, 181.000],
  ["M9", 109.160, 183.000],
  ["M9", 159.160, 167.000],
  ["M9", 159.160, 169.000],
  ["M9", 159.160, 171.000],
  ["M9", 159.160, 173.000],
  ["M9", 159.160, 175.000],
  ["M9", 159.160, 177.000],
  ["M9", 159.160, 179.000],
  ["M9", 159.160, 181.000],
  ["M9", 159.160, 183.000],
  ["M9", 9.160, 217.000],
  ["M9", 9.160, 219.000],
  ["M9", 9.160, 221.000],
  ["M9", 9.160, 223.000],
  ["M9", 9.160, 225.000],
  ["M9", 9.160, 227.000],
  ["M9", 9.160, 229.000],
  ["M9", 9.160, 231.000],
  ["M9", 9.160, 233.000],
  ["M9", 59.160, 217.000],
  ["M9", 59.160, 219.000],
  ["M9", 59.160, 221.000],
  ["M9", 59.160, 223.000],
  ["M9", 59.160, 225.000],
  ["M9", 59.160, 227.000],
  ["M9", 59.160, 229.000],
  ["M9", 59.160, 231.000],
  ["M9", 59.160, 233.000],
  ["M9", 109.160, 217.000],
  ["M9", 109.160, 219.000],
  ["M9", 109.160, 221.000],
  ["M9", 109.160, 223.000],
  ["M9", 109.160, 225.000],
  ["M9", 109.160, 227.000],
  ["M9", 109.160, 229.000],
  ["M9", 109.160, 231.000],
  ["M9", 109.160, 233.000],
  ["M9", 159.160, 217.000],
  ["M9", 159.160, 219.000],
  ["M9", 159.160, 221.000],
  ["M9", 159.160, 223.000],
  ["M9", 159.160, 225.000],
  ["M9", 159.160, 227.000],
  ["M9", 159.160, 229.000],
  ["M9", 159.160, 231.000],
  ["M9", 159.160, 233.000],
]
sources.VSS = [
  ["M9", 32.160, 17.000],
  ["M9", 32.160, 19.000],
  ["M9", 32.160, 21.000],
  ["M9", 32.160, 23.000],
  ["M9", 32.160, 25.000],
  ["M9", 32.160, 27.000],
  ["M9", 32.160, 29.000],
  ["M9", 32.160, 31.000],
  ["M9", 32.160, 33.000],
  ["M9", 82.160, 17.000],
  ["M9", 82.160, 19.000],
  ["M9", 82.160, 21.000],
  ["M9", 82.160, 23.000],
  ["M9", 82.160, 25.000],
  ["M9", 82.160, 27.000],
  ["M9", 82.160, 29.000],
  ["M9", 82.160, 31.000],
  ["M9", 82.160, 33.000],
  ["M9", 132.160, 17.000],
  ["M9", 132.160, 19.000],
  ["M9", 132.160, 21.000],
  ["M9", 132.160, 23.000],
  ["M9", 132.160, 25.000],
  ["M9", 132.160, 27.000],
  ["M9", 132.160, 29.000],
  ["M9", 132.160, 31.000],
  ["M9", 132.160, 33.000],
  ["M9", 182.160, 17.000],
  ["M9", 182.160, 19.000],
  ["M9", 182.160, 21.000],
  ["M9", 182.160, 23.000],
  ["M9", 182.160, 25.000],
  ["M9", 182.160, 27.000],
  ["M9", 182.160, 29.000],
  ["M9", 182.160, 31.000],
  ["M9", 182.160, 33.000],
  ["M9", 32.160, 67.000],
  ["M9", 32.160, 69.000],
  ["M9", 32.160, 71.000],
  ["M9", 32.160, 73.000],
  ["M9", 32.160, 75.000],
  ["M9", 32.160, 77.000],
  ["M9", 32.160, 79.000],
  ["M9", 32.160, 81.000],
  ["M9", 32.160, 83.000],
  ["M9", 82.160, 67.000],
  ["M9", 82.160, 69.000],
  ["M9", 82.160, 71.000],
  ["M9", 82.160, 73.000],
  ["M9", 82.160, 75.000],
  ["M9", 82.160, 77.000],
  ["M9", 82.160, 79.000],
  ["M9", 82.160, 81.000],
  ["M9", 82.160, 83.000],
  ["M9", 132.160, 67.000],
  ["M9", 132.160, 69.000],
  ["M9", 132.160, 71.000],
  ["M9", 132.160, 73.000],
  ["M9", 132.160, 75.000],
  ["M9", 132.160, 77.000],
  ["M9", 132.160, 79.000],
  ["M9", 132.160, 81.000],
  ["M9", 132.160, 83.000],
  ["M9", 182.160, 67.000],
  ["M9", 182.160, 69.000],
  ["M9", 182.160, 71.000],
  ["M9", 182.160, 73.000],
  ["M9", 182.160, 75.000],
  ["M9", 182.160, 77.000],
  ["M9", 182.160, 79.000],
  ["M9", 182.160, 81.000],
  ["M9", 182.160, 83.000],
  ["M9", 32.160, 117.000],
  ["M9", 32.160, 119.000],
  ["M9", 32.160, 121.000],
  ["M9", 32.160, 123.000],
  ["M9", 32.160, 125.000],
  ["M9", 32.160, 127.000],
  ["M9", 32.160, 129.000],
  ["M9", 32.160, 131.000],
  ["M9", 32.160, 133.000],
  ["M9", 82.160, 117.000],
  ["M9", 82.160, 119.000],
  ["M9", 82.160, 121.000],
  ["M9", 82.160, 123.000],
  ["M9", 82.160, 125.000],
  ["M9", 82.160, 127.000],
  ["M9", 82.160, 129.000],
  ["M9", 82.160, 131.000],
  ["M9", 82.160, 133.000],
  ["M9", 132.160, 117.000],
  ["M9", 132.160, 119.000],
  ["M9", 132.160, 121.000],
  ["M9", 132.160, 123.000],
  ["M9", 132.160, 125.000],
  ["M9", 132.160, 127.000],
  ["M9", 132.160, 129.000],
  ["M9", 132.160, 131.000],
  ["M9", 132.160, 133.000],
  ["M9", 182.160, 117.000],
  ["M9", 182.160, 119.000],
  ["M9", 182.160, 121.000],
  ["M9", 182.160, 123.000],
  ["M9", 182.160, 125.000],
  ["M9", 182.160, 127.000],
  ["M9", 182.160, 129.000],
  ["M9", 182.160, 131.000],
  ["M9", 182.160, 133.000],
  ["M9", 32.160, 167.000],
  ["M9", 32.160, 169.000],
  ["M9", 32.160, 171.000],
  ["M9", 32.160, 173.000],
  ["M9", 32.160, 175.000],
  ["M9", 32.160, 177.000],
  ["M9", 32.160, 179.000],
  ["M9", 32.160, 181.000],
  ["M9", 32.160, 183.000],
  ["M9", 82.160, 167.000],
  ["M9", 82.160, 169.000],
  ["M9", 82.160, 171.000],
  ["M9", 82.160, 173.000],
  ["M9", 82.160, 175.000],
  ["M9", 82.160, 177.000],
  ["M9", 82.160, 179.000],
  ["M9", 82.160, 181.000],
  ["M9", 82.160, 183.000],
  ["M9", 132.160, 167.000],
  ["M9", 132.160, 169.000],
  ["M9", 132.160, 171.000],
  ["M9", 132.160, 173.000],
  ["M9", 132.160, 175.000],
  ["M9", 132.160, 177.000],
  ["M9", 132.160, 179.000],
  ["M9", 132.160, 181.000],
  ["M9", 132.160, 183.000],
  ["M9", 182.160, 167.000],
  ["M9", 182.160, 169.000],
  ["M9", 182.160, 171.000],
  ["M9", 182.160, 173.000],
  ["M9", 182.160, 175.000],
  ["M9", 182.160, 177.000],
  ["M9", 182.160, 179.000],
  ["M9", 182.160, 181.000],
  ["M9", 182.160, 183.000],
  ["M9", 32.160, 217.000],
  ["M9", 32.160, 219.000],
  ["M9", 32.160, 221.000],
  ["M9", 32.160, 223.000],
  ["M9", 32.160, 225.000],
  ["M9", 32.160, 227.000],
  ["M9", 32.160, 229.000],
  ["M9", 32.160, 231.000],
  ["M9", 32.160, 233.000],
  ["M9", 82.160, 217.000],
  ["M9", 82.160, 219.000],
  ["M9", 82.160, 221.000],
  ["M9", 82.160, 223.000],
  ["M9", 82.160, 225.000],
  ["M9", 82.160, 227.000],
  ["M9", 82.160, 229.000],
  ["M9", 82.160, 231.000],
  ["M9", 82.160, 233.000],
  ["M9", 132.160, 217.000],
  ["M9", 132.160, 219.000],
  ["M9", 132.160, 221.000],
  ["M9", 132.160, 223.000],
  ["M9", 132.160, 225.000],
  ["M9", 132.160, 227.000],
  ["M9", 132.160, 229.000],
  ["M9", 132.160, 231.000],
  ["M9", 132.160, 233.000],
  ["M9", 182.160, 217.000],
  ["M9", 182.160, 219.000],
  ["M9", 182.160, 221.000],
  ["M9", 182.160, 223.000],
  ["M9", 182.160, 225.000],
  ["M9", 182.160, 227.000],
  ["M9", 182.160, 229.000],
  ["M9", 182.160, 231.000],
  ["M9", 182.160, 233.000],
]
