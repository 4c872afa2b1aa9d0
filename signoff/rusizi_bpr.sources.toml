# Supply feed points at the bumps, written by scripts/power_sources.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 15.410, 17.000],
  ["M9", 15.410, 19.000],
  ["M9", 15.410, 21.000],
  ["M9", 15.410, 23.000],
  ["M9", 15.410, 25.000],
  ["M9", 15.410, 27.000],
  ["M9", 15.410, 29.000],
  ["M9", 15.410, 31.000],
  ["M9", 15.410, 33.000],
  ["M9", 9.160, 17.000],
  ["M9", 9.160, 19.000],
  ["M9", 9.160, 21.000],
  ["M9", 9.160, 23.000],
  ["M9", 9.160, 25.000],
  ["M9", 9.160, 27.000],
  ["M9", 9.160, 29.000],
  ["M9", 9.160, 31.000],
  ["M9", 9.160, 33.000],
  ["M9", 65.410, 17.000],
  ["M9", 65.410, 19.000],
  ["M9", 65.410, 21.000],
  ["M9", 65.410, 23.000],
  ["M9", 65.410, 25.000],
  ["M9", 65.410, 27.000],
  ["M9", 65.410, 29.000],
  ["M9", 65.410, 31.000],
  ["M9", 65.410, 33.000],
  ["M9", 59.160, 17.000],
  ["M9", 59.160, 19.000],
  ["M9", 59.160, 21.000],
  ["M9", 59.160, 23.000],
  ["M9", 59.160, 25.000],
  ["M9", 59.160, 27.000],
  ["M9", 59.160, 29.000],
  ["M9", 59.160, 31.000],
  ["M9", 59.160, 33.000],
  ["M9", 52.910, 17.000],
  ["M9", 52.910, 19.000],
  ["M9", 52.910, 21.000],
  ["M9", 52.910, 23.000],
  ["M9", 52.910, 25.000],
  ["M9", 52.910, 27.000],
  ["M9", 52.910, 29.000],
  ["M9", 52.910, 31.000],
  ["M9", 52.910, 33.000],
  ["M9", 115.410, 17.000],
  ["M9", 115.410, 19.000],
  ["M9", 115.410, 21.000],
  ["M9", 115.410, 23.000],
  ["M9", 115.410, 25.000],
  ["M9", 115.410, 27.000],
  ["M9", 115.410, 29.000],
  ["M9", 115.410, 31.000],
  ["M9", 115.410, 33.000],
  ["M9", 109.160, 17.000],
  ["M9", 109.160, 19.000],
  ["M9", 109.160, 21.000],
  ["M9", 109.160, 23.000],
  ["M9", 109.160, 25.000],
  ["M9", 109.160, 27.000],
  ["M9", 109.160, 29.000],
  ["M9", 109.160, 31.000],
  ["M9", 109.160, 33.000],
  ["M9", 102.910, 17.000],
  ["M9", 102.910, 19.000],
  ["M9", 102.910, 21.000],
  ["M9", 102.910, 23.000],
  ["M9", 102.910, 25.000],
  ["M9", 102.910, 27.000],
  ["M9", 102.910, 29.000],
  ["M9", 102.910, 31.000],
  ["M9", 102.910, 33.000],
  ["M9", 165.410, 17.000],
  ["M9", 165.410, 19.000],
  ["M9", 165.410, 21.000],
  ["M9", 165.410, 23.000],
  ["M9", 165.410, 25.000],
  ["M9", 165.410, 27.000],
  ["M9", 165.410, 29.000],
  ["M9", 165.410, 31.000],
  ["M9", 165.410, 33.000],
  ["M9", 159.160, 17.000],
  ["M9", 159.160, 19.000],
  ["M9", 159.160, 21.000],
  ["M9", 159.160, 23.000],
  ["M9", 159.160, 25.000],
  ["M9", 159.160, 27.000],
  ["M9", 159.160, 29.000],
  ["M9", 159.160, 31.000],
  ["M9", 159.160, 33.000],
  ["M9", 152.910, 17.000],
  ["M9", 152.910, 19.000],
  ["M9", 152.910, 21.000],
  ["M9", 152.910, 23.000],
  ["M9", 152.910, 25.000],
  ["M9", 152.910, 27.000],
  ["M9", 152.910, 29.000],
  ["M9", 152.910, 31.000],
  ["M9", 152.910, 33.000],
  ["M9", 15.410, 67.000],
  ["M9", 15.410, 69.000],
  ["M9", 15.410, 71.000],
  ["M9", 15.410, 73.000],
  ["M9", 15.410, 75.000],
  ["M9", 15.410, 77.000],
  ["M9", 15.410, 79.000],
  ["M9", 15.410, 81.000],
  ["M9", 15.410, 83.000],
  ["M9", 9.160, 67.000],
  ["M9", 9.160, 69.000],
  ["M9", 9.160, 71.000],
  ["M9", 9.160, 73.000],
  ["M9", 9.160, 75.000],
  ["M9", 9.160, 77.000],
  ["M9", 9.160, 79.000],
  ["M9", 9.160, 81.000],
  ["M9", 9.160, 83.000],
  ["M9", 65.410, 67.000],
  ["M9", 65.410, 69.000],
  ["M9", 65.410, 71.000],
  ["M9", 65.410, 73.000],
  ["M9", 65.410, 75.000],
  ["M9", 65.410, 77.000],
  ["M9", 65.410, 79.000],
  ["M9", 65.410, 81.000],
  ["M9", 65.410, 83.000],
  ["M9", 59.160, 67.000],
  ["M9", 59.160, 69.000],
  ["M9", 59.160, 71.000],
  ["M9", 59.160, 73.000],
  ["M9", 59.160, 75.000],
  ["M9", 59.160, 77.000],
  ["M9", 59.160, 79.000],
  ["M9", 59.160, 81.000],
  ["M9", 59.160, 83.000],
  ["M9", 52.910, 67.000],
  ["M9", 52.910, 69.000],
  ["M9", 52.910, 71.000],
  ["M9", 52.910, 73.000],
  ["M9", 52.910, 75.000],
  ["M9", 52.910, 77.000],
  ["M9", 52.910, 79.000],
  ["M9", 52.910, 81.000],
  ["M9", 52.910, 83.000],
  ["M9", 115.410, 67.000],
  ["M9", 115.410, 69.000],
  ["M9", 115.410, 71.000],
  ["M9", 115.410, 73.000],
  ["M9", 115.410, 75.000],
  ["M9", 115.410, 77.000],
  ["M9", 115.410, 79.000],
  ["M9", 115.410, 81.000],
  ["M9", 115.410, 83.000],
  ["M9", 109.160, 67.000],
  ["M9", 109.160, 69.000],
  ["M9", 109.160, 71.000],
  ["M9", 109.160, 73.000],
  ["M9", 109.160, 75.000],
  ["M9", 109.160, 77.000],
  ["M9", 109.160, 79.000],
  ["M9", 109.160, 81.000],
  ["M9", 109.160, 83.000],
  ["M9", 102.910, 67.000],
  ["M9", 102.910, 69.000],
  ["M9", 102.910, 71.000],
  ["M9", 102.910, 73.000],
  ["M9", 102.910, 75.000],
  ["M9", 102.910, 77.000],
  ["M9", 102.910, 79.000],
  ["M9", 102.910, 81.000],
  ["M9", 102.910, 83.000],
  ["M9", 165.410, 67.000],
  ["M9", 165.410, 69.000],
  ["M9", 165.410, 71.000],
  ["M9", 165.410, 73.000],
  ["M9", 165.410, 75.000],
  ["M9", 165.410, 77.000],
  ["M9", 165.410, 79.000],
  ["M9", 165.410, 81.000],
  ["M9", 165.410, 83.000],
  ["M9", 159.160, 67.000],
  ["M9", 159.160, 69.000],
  ["M9", 159.160, 71.000],
  ["M9", 159.160, 73.000],
  ["M9", 159.160, 75.000],
  ["M9", 159.160, 77.000],
  ["M9", 159.160, 79.000],
  ["M9", 159.160, 81.000],
  ["M9", 159.160, 83.000],
  ["M9", 152.910, 67.000],
  ["M9", 152.910, 69.000],
  ["M9", 152.910, 71.000],
  ["M9", 152.910, 73.000],
  ["M9", 152.910, 75.000],
  ["M9", 152.910, 77.000],
  ["M9", 152.910, 79.000],
  ["M9", 152.910, 81.000],
  ["M9", 152.910, 83.000],
  ["M9", 15.410, 117.000],
  ["M9", 15.410, 119.000],
  ["M9", 15.410, 121.000],
  ["M9", 15.410, 123.000],
  ["M9", 15.410, 125.000],
  ["M9", 15.410, 127.000],
  ["M9", 15.410, 129.000],
  ["M9", 15.410, 131.000],
  ["M9", 15.410, 133.000],
  ["M9", 9.160, 117.000],
  ["M9", 9.160, 119.000],
  ["M9", 9.160, 121.000],
  ["M9", 9.160, 123.000],
  ["M9", 9.160, 125.000],
  ["M9", 9.160, 127.000],
  ["M9", 9.160, 129.000],
  ["M9", 9.160, 131.000],
  ["M9", 9.160, 133.000],
  ["M9", 65.410, 117.000],
  ["M9", 65.410, 119.000],
  ["M9", 65.410, 121.000],
  ["M9", 65.410, 123.000],
  ["M9", 65.410, 125.000],
  ["M9", 65.410, 127.000],
  ["M9", 65.410, 129.000],
  ["M9", 65.410, 131.000],
  ["M9", 65.410, 133.000],
  ["M9", 59.160, 117.000],
  ["M9", 59.160, 119.000],
  ["M9", 59.160, 121.000],
  ["M9", 59.160, 123.000],
  ["M9", 59.160, 125.000],
  ["M9", 59.160, 127.000],
  ["M9", 59.160, 129.000],
  ["M9", 59.160, 131.000],
  ["M9", 59.160, 133.000],
  ["M9", 52.910, 117.000],
  ["M9", 52.910, 119.000],
  ["M9", 52.910, 121.000],
  ["M9", 52.910, 123.000],
  ["M9", 52.910, 125.000],
  ["M9", 52.910, 127.000],
  ["M9", 52.910, 129.000],
  ["M9", 52.910, 131.000],
  ["M9", 52.910, 133.000],
  ["M9", 115.410, 117.000],
  ["M9", 115.410, 119.000],
  ["M9", 115.410, 121.000],
  ["M9", 115.410, 123.000],
  ["M9", 115.410, 125.000],
  ["M9", 115.410, 127.000],
  ["M9", 115.410, 129.000],
  ["M9", 115.410, 131.000],
  ["M9", 115.410, 133.000],
  ["M9", 109.160, 117.000],
  ["M9", 109.160, 119.000],
  ["M9", 109.160, 121.000],
  ["M9", 109.160, 123.000],
  ["M9", 109.160, 125.000],
  ["M9", 109.160, 127.000],
  ["M9", 109.160, 129.000],
  ["M9", 109.160, 131.000],
  ["M9", 109.160, 133.000],
  ["M9", 102.910, 117.000],
  ["M9", 102.910, 119.000],
  ["M9", 102.910, 121.000],
  ["M9", 102.910, 123.000],
  ["M9", 102.910, 125.000],
  ["M9", 102.910, 127.000],
  ["M9", 102.910, 129.000],
  ["M9", 102.910, 131.000],
  ["M9", 102.910, 133.000],
  ["M9", 165.410, 117.000],
  ["M9", 165.410, 119.000],
  ["M9", 165.410, 121.000],
  ["M9", 165.410, 123.000],
  ["M9", 165.410, 125.000],
  ["M9", 165.410, 127.000],
  ["M9", 165.410, 129.000],
  ["M9", 165.410, 131.000],
  ["M9", 165.410, 133.000],
  ["M9", 159.160, 117.000],
  ["M9", 159.160, 119.000],
  ["M9", 159.160, 121.000],
  ["M9", 159.160, 123.000],
  ["M9", 159.160, 125.000],
  ["M9", 159.160, 127.000],
  ["M9", 159.160, 129.000],
  ["M9", 159.160, 131.000],
  ["M9", 159.160, 133.000],
  ["M9", 152.910, 117.000],
  ["M9", 152.910, 119.000],
  ["M9", 152.910, 121.000],
  ["M9", 152.910, 123.000],
  ["M9", 152.910, 125.000],
  ["M9", 152.910, 127.000],
  ["M9", 152.910, 129.000],
  ["M9", 152.910, 131.000],
  ["M9", 152.910, 133.000],
  ["M9", 15.410, 167.000],
  ["M9", 15.410, 169.000],
  ["M9", 15.410, 171.000],
  ["M9", 15.410, 173.000],
  ["M9", 15.410, 175.000],
  ["M9", 15.410, 177.000],
  ["M9", 15.410, 179.000],
  ["M9", 15.410, 181.000],
  ["M9", 15.410, 183.000],
  ["M9", 9.160, 167.000],
  ["M9", 9.160, 169.000],
  ["M9", 9.160, 171.000],
  ["M9", 9.160, 173.000],
  ["M9", 9.160, 175.000],
  ["M9", 9.160, 177.000],
  ["M9", 9.160, 179.000],
  ["M9", 9.160, 181.000],
  ["M9", 9.160, 183.000],
  ["M9", 65.410, 167.000],
  ["M9", 65.410, 169.000],
  ["M9", 65.410, 171.000],
  ["M9", 65.410, 173.000],
  ["M9", 65.410, 175.000],
  ["M9", 65.410, 177.000],
  ["M9", 65.410, 179.000],
  ["M9", 65.410, 181.000],
  ["M9", 65.410, 183.000],
  ["M9", 59.160, 167.000],
  ["M9", 59.160, 169.000],
  ["M9", 59.160, 171.000],
  ["M9", 59.160, 173.000],
  ["M9", 59.160, 175.000],
  ["M9", 59.160, 177.000],
  ["M9", 59.160, 179.000],
  ["M9", 59.160, 181.000],
  ["M9", 59.160, 183.000],
  ["M9", 52.910, 167.000],
  ["M9", 52.910, 169.000],
  ["M9", 52.910, 171.000],
  ["M9", 52.910, 173.000],
  ["M9", 52.910, 175.000],
  ["M9", 52.910, 177.000],
  ["M9", 52.910, 179.000],
  ["M9", 52.910, 181.000],
  ["M9", 52.910, 183.000],
  ["M9", 115.410, 167.000],
  ["M9", 115.410, 169.000],
  ["M9", 115.410, 171.000],
  ["M9", 115.410, 173.000],
  ["M9", 115.410, 175.000],
  ["M9", 115.410, 177.000],
  ["M9", 115.410, 179.000],
  ["M9", 115.410, 181.000],
  ["M9", 115.410, 183.000],
  ["M9", 109.160, 167.000],
  ["M9", 109.160, 169.000],
  ["M9", 109.160, 171.000],
  ["M9", 109.160, 173.000],
  ["M9", 109.160, 175.000],
  ["M9", 109.160, 177.000],
  ["M9", 109.160, 179.000],
  ["M9", 109.160, 181.000],
  ["M9", 109.160, 183.000],
  ["M9", 102.910, 167.000],
  ["M9", 102.910, 169.000],
  ["M9", 102.910, 171.000],
  ["M9", 102.910, 173.000],
  ["M9", 102.910, 175.000],
  ["M9", 102.910, 177.000],
  ["M9", 102.910, 179.000],
  ["M9", 102.910, 181.000],
  ["M9", 102.910, 183.000],
  ["M9", 165.410, 167.000],
  ["M9", 165.410, 169.000],
  ["M9", 165.410, 171.000],
  ["M9", 165.410, 173.000],
  ["M9", 165.410, 175.000],
  ["M9", 165.410, 177.000],
  ["M9", 165.410, 179.000],
  ["M9", 165.410, 181.000],
  ["M9", 165.410, 183.000],
  ["M9", 159.160, 167.000],
  ["M9", 159.160, 169.000],
  ["M9", 159.160, 171.000],
  ["M9", 159.160, 173.000],
  ["M9", 159.160, 175.000],
  ["M9", 159.160, 177.000],
  ["M9", 159.160, 179.000],
  ["M9", 159.160, 181.000],
  ["M9", 159.160, 183.000],
  ["M9", 152.910, 167.000],
  ["M9", 152.910, 169.000],
  ["M9", 152.910, 171.000],
  ["M9", 152.910, 173.000],
  ["M9", 152.910, 175.000],
  ["M9", 152.910, 177.000],
  ["M9", 152.910, 179.000],
  ["M9", 152.910, 181.000],
  ["M9", 152.910, 183.000],
  ["M9", 15.410, 217.000],
  ["M9", 15.410, 219.000],
  ["M9", 15.410, 221.000],
  ["M9", 15.410, 223.000],
  ["M9", 15.410, 225.000],
  ["M9", 15.410, 227.000],
  ["M9", 15.410, 229.000],
  ["M9", 15.410, 231.000],
  ["M9", 15.410, 233.000],
  ["M9", 9.160, 217.000],
  ["M9", 9.160, 219.000],
  ["M9", 9.160, 221.000],
  ["M9", 9.160, 223.000],
  ["M9", 9.160, 225.000],
  ["M9", 9.160, 227.000],
  ["M9", 9.160, 229.000],
  ["M9", 9.160, 231.000],
  ["M9", 9.160, 233.000],
  ["M9", 65.410, 217.000],
  ["M9", 65.410, 219.000],
  ["M9", 65.410, 221.000],
  ["M9", 65.410, 223.000],
  ["M9", 65.410, 225.000],
  ["M9", 65.410, 227.000],
  ["M9", 65.410, 229.000],
  ["M9", 65.410, 231.000],
  ["M9", 65.410, 233.000],
  ["M9", 59.160, 217.000],
  ["M9", 59.160, 219.000],
  ["M9", 59.160, 221.000],
  ["M9", 59.160, 223.000],
  ["M9", 59.160, 225.000],
  ["M9", 59.160, 227.000],
  ["M9", 59.160, 229.000],
  ["M9", 59.160, 231.000],
  ["M9", 59.160, 233.000],
  ["M9", 52.910, 217.000],
  ["M9", 52.910, 219.000],
  ["M9", 52.910, 221.000],
  ["M9", 52.910, 223.000],
  ["M9", 52.910, 225.000],
  ["M9", 52.910, 227.000],
  ["M9", 52.910, 229.000],
  ["M9", 52.910, 231.000],
  ["M9", 52.910, 233.000],
  ["M9", 115.410, 217.000],
  ["M9", 115.410, 219.000],
  ["M9", 115.410, 221.000],
  ["M9", 115.410, 223.000],
  ["M9", 115.410, 225.000],
  ["M9", 115.410, 227.000],
  ["M9", 115.410, 229.000],
  ["M9", 115.410, 231.000],
  ["M9", 115.410, 233.000],
  ["M9", 109.160, 217.000],
  ["M9", 109.160, 219.000],
  ["M9", 109.160, 221.000],
  ["M9", 109.160, 223.000],
  ["M9", 109.160, 225.000],
  ["M9", 109.160, 227.000],
  ["M9", 109.160, 229.000],
  ["M9", 109.160, 231.000],
  ["M9", 109.160, 233.000],
  ["M9", 102.910, 217.000],
  ["M9", 102.910, 219.000],
  ["M9", 102.910, 221.000],
  ["M9", 102.910, 223.000],
  ["M9", 102.910, 225.000],
  ["M9", 102.910, 227.000],
  ["M9", 102.910, 229.000],
  ["M9", 102.910, 231.000],
  ["M9", 102.910, 233.000],
  ["M9", 165.410, 217.000],
  ["M9", 165.410, 219.000],
  ["M9", 165.410, 221.000],
  ["M9", 165.410, 223.000],
  ["M9", 165.410, 225.000],
  ["M9", 165.410, 227.000],
  ["M9", 165.410, 229.000],
  ["M9", 165.410, 231.000],
  ["M9", 165.410, 233.000],
  ["M9", 159.160, 217.000],
  ["M9", 159.160, 219.000],
  ["M9", 159.160, 221.000],
  ["M9", 159.160, 223.000],
  ["M9", 159.160, 225.000],
  ["M9", 159.160, 227.000],
  ["M9", 159.160, 229.000],
  ["M9", 159.160, 231.000],
  ["M9", 159.160, 233.000],
  ["M9", 152.910, 217.000],
  ["M9", 152.910, 219.000],
  ["M9", 152.910, 221.000],
  ["M9", 152.910, 223.000],
  ["M9", 152.910, 225.000],
  ["M9", 152.910, 227.000],
  ["M9", 152.910, 229.000],
  ["M9", 152.910, 231.000],
  ["M9", 152.910, 233.000],
]
sources.VSS = [
  ["M9", 38.410, 17.000],
  ["M9", 38.410, 19.000],
  ["M9", 38.410, 21.000],
  ["M9", 38.410, 23.000],
  ["M9", 38.410, 25.000],
  ["M9", 38.410, 27.000],
  ["M9", 38.410, 29.000],
  ["M9", 38.410, 31.000],
  ["M9", 38.410, 33.000],
  ["M9", 32.160, 17.000],
  ["M9", 32.160, 19.000],
  ["M9", 32.160, 21.000],
  ["M9", 32.160, 23.000],
  ["M9", 32.160, 25.000],
  ["M9", 32.160, 27.000],
  ["M9", 32.160, 29.000],
  ["M9", 32.160, 31.000],
  ["M9", 32.160, 33.000],
  ["M9", 25.910, 17.000],
  ["M9", 25.910, 19.000],
  ["M9", 25.910, 21.000],
  ["M9", 25.910, 23.000],
  ["M9", 25.910, 25.000],
  ["M9", 25.910, 27.000],
  ["M9", 25.910, 29.000],
  ["M9", 25.910, 31.000],
  ["M9", 25.910, 33.000],
  ["M9", 88.410, 17.000],
  ["M9", 88.410, 19.000],
  ["M9", 88.410, 21.000],
  ["M9", 88.410, 23.000],
  ["M9", 88.410, 25.000],
  ["M9", 88.410, 27.000],
  ["M9", 88.410, 29.000],
  ["M9", 88.410, 31.000],
  ["M9", 88.410, 33.000],
  ["M9", 82.160, 17.000],
  ["M9", 82.160, 19.000],
  ["M9", 82.160, 21.000],
  ["M9", 82.160, 23.000],
  ["M9", 82.160, 25.000],
  ["M9", 82.160, 27.000],
  ["M9", 82.160, 29.000],
  ["M9", 82.160, 31.000],
  ["M9", 82.160, 33.000],
  ["M9", 75.910, 17.000],
  ["M9", 75.910, 19.000],
  ["M9", 75.910, 21.000],
  ["M9", 75.910, 23.000],
  ["M9", 75.910, 25.000],
  ["M9", 75.910, 27.000],
  ["M9", 75.910, 29.000],
  ["M9", 75.910, 31.000],
  ["M9", 75.910, 33.000],
  ["M9", 138.410, 17.000],
  ["M9", 138.410, 19.000],
  ["M9", 138.410, 21.000],
  ["M9", 138.410, 23.000],
  ["M9", 138.410, 25.000],
  ["M9", 138.410, 27.000],
  ["M9", 138.410, 29.000],
  ["M9", 138.410, 31.000],
  ["M9", 138.410, 33.000],
  ["M9", 132.160, 17.000],
  ["M9", 132.160, 19.000],
  ["M9", 132.160, 21.000],
  ["M9", 132.160, 23.000],
  ["M9", 132.160, 25.000],
  ["M9", 132.160, 27.000],
  ["M9", 132.160, 29.000],
  ["M9", 132.160, 31.000],
  ["M9", 132.160, 33.000],
  ["M9", 125.910, 17.000],
  ["M9", 125.910, 19.000],
  ["M9", 125.910, 21.000],
  ["M9", 125.910, 23.000],
  ["M9", 125.910, 25.000],
  ["M9", 125.910, 27.000],
  ["M9", 125.910, 29.000],
  ["M9", 125.910, 31.000],
  ["M9", 125.910, 33.000],
  ["M9", 188.410, 17.000],
  ["M9", 188.410, 19.000],
  ["M9", 188.410, 21.000],
  ["M9", 188.410, 23.000],
  ["M9", 188.410, 25.000],
  ["M9", 188.410, 27.000],
  ["M9", 188.410, 29.000],
  ["M9", 188.410, 31.000],
  ["M9", 188.410, 33.000],
  ["M9", 182.160, 17.000],
  ["M9", 182.160, 19.000],
  ["M9", 182.160, 21.000],
  ["M9", 182.160, 23.000],
  ["M9", 182.160, 25.000],
  ["M9", 182.160, 27.000],
  ["M9", 182.160, 29.000],
  ["M9", 182.160, 31.000],
  ["M9", 182.160, 33.000],
  ["M9", 175.910, 17.000],
  ["M9", 175.910, 19.000],
  ["M9", 175.910, 21.000],
  ["M9", 175.910, 23.000],
  ["M9", 175.910, 25.000],
  ["M9", 175.910, 27.000],
  ["M9", 175.910, 29.000],
  ["M9", 175.910, 31.000],
  ["M9", 175.910, 33.000],
  ["M9", 38.410, 67.000],
  ["M9", 38.410, 69.000],
  ["M9", 38.410, 71.000],
  ["M9", 38.410, 73.000],
  ["M9", 38.410, 75.000],
  ["M9", 38.410, 77.000],
  ["M9", 38.410, 79.000],
  ["M9", 38.410, 81.000],
  ["M9", 38.410, 83.000],
  ["M9", 32.160, 67.000],
  ["M9", 32.160, 69.000],
  ["M9", 32.160, 71.000],
  ["M9", 32.160, 73.000],
  ["M9", 32.160, 75.000],
  ["M9", 32.160, 77.000],
  ["M9", 32.160, 79.000],
  ["M9", 32.160, 81.000],
  ["M9", 32.160, 83.000],
  ["M9", 25.910, 67.000],
  ["M9", 25.910, 69.000],
  ["M9", 25.910, 71.000],
  ["M9", 25.910, 73.000],
  ["M9", 25.910, 75.000],
  ["M9", 25.910, 77.000],
  ["M9", 25.910, 79.000],
  ["M9", 25.910, 81.000],
  ["M9", 25.910, 83.000],
  ["M9", 88.410, 67.000],
  ["M9", 88.410, 69.000],
  ["M9", 88.410, 71.000],
  ["M9", 88.410, 73.000],
  ["M9", 88.410, 75.000],
  ["M9", 88.410, 77.000],
  ["M9", 88.410, 79.000],
  ["M9", 88.410, 81.000],
  ["M9", 88.410, 83.000],
  ["M9", 82.160, 67.000],
  ["M9", 82.160, 69.000],
  ["M9", 82.160, 71.000],
  ["M9", 82.160, 73.000],
  ["M9", 82.160, 75.000],
  ["M9", 82.160, 77.000],
  ["M9", 82.160, 79.000],
  ["M9", 82.160, 81.000],
  ["M9", 82.160, 83.000],
  ["M9", 75.910, 67.000],
  ["M9", 75.910, 69.000],
  ["M9", 75.910, 71.000],
  ["M9", 75.910, 73.000],
  ["M9", 75.910, 75.000],
  ["M9", 75.910, 77.000],
  ["M9", 75.910, 79.000],
  ["M9", 75.910, 81.000],
  ["M9", 75.910, 83.000],
  ["M9", 138.410, 67.000],
  ["M9", 138.410, 69.000],
  ["M9", 138.410, 71.000],
  ["M9", 138.410, 73.000],
  ["M9", 138.410, 75.000],
  ["M9", 138.410, 77.000],
  ["M9", 138.410, 79.000],
  ["M9", 138.410, 81.000],
  ["M9", 138.410, 83.000],
  ["M9", 132.160, 67.000],
  ["M9", 132.160, 69.000],
  ["M9", 132.160, 71.000],
  ["M9", 132.160, 73.000],
  ["M9", 132.160, 75.000],
  ["M9", 132.160, 77.000],
  ["M9", 132.160, 79.000],
  ["M9", 132.160, 81.000],
  ["M9", 132.160, 83.000],
  ["M9", 125.910, 67.000],
  ["M9", 125.910, 69.000],
  ["M9", 125.910, 71.000],
  ["M9", 125.910, 73.000],
  ["M9", 125.910, 75.000],
  ["M9", 125.910, 77.000],
  ["M9", 125.910, 79.000],
  ["M9", 125.910, 81.000],
  ["M9", 125.910, 83.000],
  ["M9", 188.410, 67.000],
  ["M9", 188.410, 69.000],
  ["M9", 188.410, 71.000],
  ["M9", 188.410, 73.000],
  ["M9", 188.410, 75.000],
  ["M9", 188.410, 77.000],
  ["M9", 188.410, 79.000],
  ["M9", 188.410, 81.000],
  ["M9", 188.410, 83.000],
  ["M9", 182.160, 67.000],
  ["M9", 182.160, 69.000],
  ["M9", 182.160, 71.000],
  ["M9", 182.160, 73.000],
  ["M9", 182.160, 75.000],
  ["M9", 182.160, 77.000],
  ["M9", 182.160, 79.000],
  ["M9", 182.160, 81.000],
  ["M9", 182.160, 83.000],
  ["M9", 175.910, 67.000],
  ["M9", 175.910, 69.000],
  ["M9", 175.910, 71.000],
  ["M9", 175.910, 73.000],
  ["M9", 175.910, 75.000],
  ["M9", 175.910, 77.000],
  ["M9", 175.910, 79.000],
  ["M9", 175.910, 81.000],
  ["M9", 175.910, 83.000],
  ["M9", 38.410, 117.000],
  ["M9", 38.410, 119.000],
  ["M9", 38.410, 121.000],
  ["M9", 38.410, 123.000],
  ["M9", 38.410, 125.000],
  ["M9", 38.410, 127.000],
  ["M9", 38.410, 129.000],
  ["M9", 38.410, 131.000],
  ["M9", 38.410, 133.000],
  ["M9", 32.160, 117.000],
  ["M9", 32.160, 119.000],
  ["M9", 32.160, 121.000],
  ["M9", 32.160, 123.000],
  ["M9", 32.160, 125.000],
  ["M9", 32.160, 127.000],
  ["M9", 32.160, 129.000],
  ["M9", 32.160, 131.000],
  ["M9", 32.160, 133.000],
  ["M9", 25.910, 117.000],
  ["M9", 25.910, 119.000],
  ["M9", 25.910, 121.000],
  ["M9", 25.910, 123.000],
  ["M9", 25.910, 125.000],
  ["M9", 25.910, 127.000],
  ["M9", 25.910, 129.000],
  ["M9", 25.910, 131.000],
  ["M9", 25.910, 133.000],
  ["M9", 88.410, 117.000],
  ["M9", 88.410, 119.000],
  ["M9", 88.410, 121.000],
  ["M9", 88.410, 123.000],
  ["M9", 88.410, 125.000],
  ["M9", 88.410, 127.000],
  ["M9", 88.410, 129.000],
  ["M9", 88.410, 131.000],
  ["M9", 88.410, 133.000],
  ["M9", 82.160, 117.000],
  ["M9", 82.160, 119.000],
  ["M9", 82.160, 121.000],
  ["M9", 82.160, 123.000],
  ["M9", 82.160, 125.000],
  ["M9", 82.160, 127.000],
  ["M9", 82.160, 129.000],
  ["M9", 82.160, 131.000],
  ["M9", 82.160, 133.000],
  ["M9", 75.910, 117.000],
  ["M9", 75.910, 119.000],
  ["M9", 75.910, 121.000],
  ["M9", 75.910, 123.000],
  ["M9", 75.910, 125.000],
  ["M9", 75.910, 127.000],
  ["M9", 75.910, 129.000],
  ["M9", 75.910, 131.000],
  ["M9", 75.910, 133.000],
  ["M9", 138.410, 117.000],
  ["M9", 138.410, 119.000],
  ["M9", 138.410, 121.000],
  ["M9", 138.410, 123.000],
  ["M9", 138.410, 125.000],
  ["M9", 138.410, 127.000],
  ["M9", 138.410, 129.000],
  ["M9", 138.410, 131.000],
  ["M9", 138.410, 133.000],
  ["M9", 132.160, 117.000],
  ["M9", 132.160, 119.000],
  ["M9", 132.160, 121.000],
  ["M9", 132.160, 123.000],
  ["M9", 132.160, 125.000],
  ["M9", 132.160, 127.000],
  ["M9", 132.160, 129.000],
  ["M9", 132.160, 131.000],
  ["M9", 132.160, 133.000],
  ["M9", 125.910, 117.000],
  ["M9", 125.910, 119.000],
  ["M9", 125.910, 121.000],
  ["M9", 125.910, 123.000],
  ["M9", 125.910, 125.000],
  ["M9", 125.910, 127.000],
  ["M9", 125.910, 129.000],
  ["M9", 125.910, 131.000],
  ["M9", 125.910, 133.000],
  ["M9", 188.410, 117.000],
  ["M9", 188.410, 119.000],
  ["M9", 188.410, 121.000],
  ["M9", 188.410, 123.000],
  ["M9", 188.410, 125.000],
  ["M9", 188.410, 127.000],
  ["M9", 188.410, 129.000],
  ["M9", 188.410, 131.000],
  ["M9", 188.410, 133.000],
  ["M9", 182.160, 117.000],
  ["M9", 182.160, 119.000],
  ["M9", 182.160, 121.000],
  ["M9", 182.160, 123.000],
  ["M9", 182.160, 125.000],
  ["M9", 182.160, 127.000],
  ["M9", 182.160, 129.000],
  ["M9", 182.160, 131.000],
  ["M9", 182.160, 133.000],
  ["M9", 175.910, 117.000],
  ["M9", 175.910, 119.000],
  ["M9", 175.910, 121.000],
  ["M9", 175.910, 123.000],
  ["M9", 175.910, 125.000],
  ["M9", 175.910, 127.000],
  ["M9", 175.910, 129.000],
  ["M9", 175.910, 131.000],
  ["M9", 175.910, 133.000],
  ["M9", 38.410, 167.000],
  ["M9", 38.410, 169.000],
  ["M9", 38.410, 171.000],
  ["M9", 38.410, 173.000],
  ["M9", 38.410, 175.000],
  ["M9", 38.410, 177.000],
  ["M9", 38.410, 179.000],
  ["M9", 38.410, 181.000],
  ["M9", 38.410, 183.000],
  ["M9", 32.160, 167.000],
  ["M9", 32.160, 169.000],
  ["M9", 32.160, 171.000],
  ["M9", 32.160, 173.000],
  ["M9", 32.160, 175.000],
  ["M9", 32.160, 177.000],
  ["M9", 32.160, 179.000],
  ["M9", 32.160, 181.000],
  ["M9", 32.160, 183.000],
  ["M9", 25.910, 167.000],
  ["M9", 25.910, 169.000],
  ["M9", 25.910, 171.000],
  ["M9", 25.910, 173.000],
  ["M9", 25.910, 175.000],
  ["M9", 25.910, 177.000],
  ["M9", 25.910, 179.000],
  ["M9", 25.910, 181.000],
  ["M9", 25.910, 183.000],
  ["M9", 88.410, 167.000],
  ["M9", 88.410, 169.000],
  ["M9", 88.410, 171.000],
  ["M9", 88.410, 173.000],
  ["M9", 88.410, 175.000],
  ["M9", 88.410, 177.000],
  ["M9", 88.410, 179.000],
  ["M9", 88.410, 181.000],
  ["M9", 88.410, 183.000],
  ["M9", 82.160, 167.000],
  ["M9", 82.160, 169.000],
  ["M9", 82.160, 171.000],
  ["M9", 82.160, 173.000],
  ["M9", 82.160, 175.000],
  ["M9", 82.160, 177.000],
  ["M9", 82.160, 179.000],
  ["M9", 82.160, 181.000],
  ["M9", 82.160, 183.000],
  ["M9", 75.910, 167.000],
  ["M9", 75.910, 169.000],
  ["M9", 75.910, 171.000],
  ["M9", 75.910, 173.000],
  ["M9", 75.910, 175.000],
  ["M9", 75.910, 177.000],
  ["M9", 75.910, 179.000],
  ["M9", 75.910, 181.000],
  ["M9", 75.910, 183.000],
  ["M9", 138.410, 167.000],
  ["M9", 138.410, 169.000],
  ["M9", 138.410, 171.000],
  ["M9", 138.410, 173.000],
  ["M9", 138.410, 175.000],
  ["M9", 138.410, 177.000],
  ["M9", 138.410, 179.000],
  ["M9", 138.410, 181.000],
  ["M9", 138.410, 183.000],
  ["M9", 132.160, 167.000],
  ["M9", 132.160, 169.000],
  ["M9", 132.160, 171.000],
  ["M9", 132.160, 173.000],
  ["M9", 132.160, 175.000],
  ["M9", 132.160, 177.000],
  ["M9", 132.160, 179.000],
  ["M9", 132.160, 181.000],
  ["M9", 132.160, 183.000],
  ["M9", 125.910, 167.000],
  ["M9", 125.910, 169.000],
  ["M9", 125.910, 171.000],
  ["M9", 125.910, 173.000],
  ["M9", 125.910, 175.000],
  ["M9", 125.910, 177.000],
  ["M9", 125.910, 179.000],
  ["M9", 125.910, 181.000],
  ["M9", 125.910, 183.000],
  ["M9", 188.410, 167.000],
  ["M9", 188.410, 169.000],
  ["M9", 188.410, 171.000],
  ["M9", 188.410, 173.000],
  ["M9", 188.410, 175.000],
  ["M9", 188.410, 177.000],
  ["M9", 188.410, 179.000],
  ["M9", 188.410, 181.000],
  ["M9", 188.410, 183.000],
  ["M9", 182.160, 167.000],
  ["M9", 182.160, 169.000],
  ["M9", 182.160, 171.000],
  ["M9", 182.160, 173.000],
  ["M9", 182.160, 175.000],
  ["M9", 182.160, 177.000],
  ["M9", 182.160, 179.000],
  ["M9", 182.160, 181.000],
  ["M9", 182.160, 183.000],
  ["M9", 175.910, 167.000],
  ["M9", 175.910, 169.000],
  ["M9", 175.910, 171.000],
  ["M9", 175.910, 173.000],
  ["M9", 175.910, 175.000],
  ["M9", 175.910, 177.000],
  ["M9", 175.910, 179.000],
  ["M9", 175.910, 181.000],
  ["M9", 175.910, 183.000],
  ["M9", 38.410, 217.000],
  ["M9", 38.410, 219.000],
  ["M9", 38.410, 221.000],
  ["M9", 38.410, 223.000],
  ["M9", 38.410, 225.000],
  ["M9", 38.410, 227.000],
  ["M9", 38.410, 229.000],
  ["M9", 38.410, 231.000],
  ["M9", 38.410, 233.000],
  ["M9", 32.160, 217.000],
  ["M9", 32.160, 219.000],
  ["M9", 32.160, 221.000],
  ["M9", 32.160, 223.000],
  ["M9", 32.160, 225.000],
  ["M9", 32.160, 227.000],
  ["M9", 32.160, 229.000],
  ["M9", 32.160, 231.000],
  ["M9", 32.160, 233.000],
  ["M9", 25.910, 217.000],
  ["M9", 25.910, 219.000],
  ["M9", 25.910, 221.000],
  ["M9", 25.910, 223.000],
  ["M9", 25.910, 225.000],
  ["M9", 25.910, 227.000],
  ["M9", 25.910, 229.000],
  ["M9", 25.910, 231.000],
  ["M9", 25.910, 233.000],
  ["M9", 88.410, 217.000],
  ["M9", 88.410, 219.000],
  ["M9", 88.410, 221.000],
  ["M9", 88.410, 223.000],
  ["M9", 88.410, 225.000],
  ["M9", 88.410, 227.000],
  ["M9", 88.410, 229.000],
  ["M9", 88.410, 231.000],
  ["M9", 88.410, 233.000],
  ["M9", 82.160, 217.000],
  ["M9", 82.160, 219.000],
  ["M9", 82.160, 221.000],
  ["M9", 82.160, 223.000],
  ["M9", 82.160, 225.000],
  ["M9", 82.160, 227.000],
  ["M9", 82.160, 229.000],
  ["M9", 82.160, 231.000],
  ["M9", 82.160, 233.000],
  ["M9", 75.910, 217.000],
  ["M9", 75.910, 219.000],
  ["M9", 75.910, 221.000],
  ["M9", 75.910, 223.000],
  ["M9", 75.910, 225.000],
  ["M9", 75.910, 227.000],
  ["M9", 75.910, 229.000],
  ["M9", 75.910, 231.000],
  ["M9", 75.910, 233.000],
  ["M9", 138.410, 217.000],
  ["M9", 138.410, 219.000],
  ["M9", 138.410, 221.000],
  ["M9", 138.410, 223.000],
  ["M9", 138.410, 225.000],
  ["M9", 138.410, 227.000],
  ["M9", 138.410, 229.000],
  ["M9", 138.410, 231.000],
  ["M9", 138.410, 233.000],
  ["M9", 132.160, 217.000],
  ["M9", 132.160, 219.000],
  ["M9", 132.160, 221.000],
  ["M9", 132.160, 223.000],
  ["M9", 132.160, 225.000],
  ["M9", 132.160, 227.000],
  ["M9", 132.160, 229.000],
  ["M9", 132.160, 231.000],
  ["M9", 132.160, 233.000],
  ["M9", 125.910, 217.000],
  ["M9", 125.910, 219.000],
  ["M9", 125.910, 221.000],
  ["M9", 125.910, 223.000],
  ["M9", 125.910, 225.000],
  ["M9", 125.910, 227.000],
  ["M9", 125.910, 229.000],
  ["M9", 125.910, 231.000],
  ["M9", 125.910, 233.000],
  ["M9", 188.410, 217.000],
  ["M9", 188.410, 219.000],
  ["M9", 188.410, 221.000],
  ["M9", 188.410, 223.000],
  ["M9", 188.410, 225.000],
  ["M9", 188.410, 227.000],
  ["M9", 188.410, 229.000],
  ["M9", 188.410, 231.000],
  ["M9", 188.410, 233.000],
  ["M9", 182.160, 217.000],
  ["M9", 182.160, 219.000],
  ["M9", 182.160, 221.000],
  ["M9", 182.160, 223.000],
  ["M9", 182.160, 225.000],
  ["M9", 182.160, 227.000],
  ["M9", 182.160, 229.000],
  ["M9", 182.160, 231.000],
  ["M9", 182.160, 233.000],
  ["M9", 175.910, 217.000],
  ["M9", 175.910, 219.000],
  ["M9", 175.910, 221.000],
  ["M9", 175.910, 223.000],
  ["M9", 175.910, 225.000],
  ["M9", 175.910, 227.000],
  ["M9", 175.910, 229.000],
  ["M9", 175.910, 231.000],
  ["M9", 175.910, 233.000],
]
