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
  ["M9", 32.160, 42.000],
  ["M9", 32.160, 44.000],
  ["M9", 32.160, 46.000],
  ["M9", 32.160, 48.000],
  ["M9", 32.160, 50.000],
  ["M9", 32.160, 52.000],
  ["M9", 32.160, 54.000],
  ["M9", 32.160, 56.000],
  ["M9", 32.160, 58.000],
  ["M9", 82.160, 42.000],
  ["M9", 82.160, 44.000],
  ["M9", 82.160, 46.000],
  ["M9", 82.160, 48.000],
  ["M9", 82.160, 50.000],
  ["M9", 82.160, 52.000],
  ["M9", 82.160, 54.000],
  ["M9", 82.160, 56.000],
  ["M9", 82.160, 58.000],
  ["M9", 132.160, 42.000],
  ["M9", 132.160, 44.000],
  ["M9", 132.160, 46.000],
  ["M9", 132.160, 48.000],
  ["M9", 132.160, 50.000],
  ["M9", 132.160, 52.000],
  ["M9", 132.160, 54.000],
  ["M9", 132.160, 56.000],
  ["M9", 132.160, 58.000],
  ["M9", 182.160, 42.000],
  ["M9", 182.160, 44.000],
  ["M9", 182.160, 46.000],
  ["M9", 182.160, 48.000],
  ["M9", 182.160, 50.000],
  ["M9", 182.160, 52.000],
  ["M9", 182.160, 54.000],
  ["M9", 182.160, 56.000],
  ["M9", 182.160, 58.000],
  ["M9", 32.160, 92.000],
  ["M9", 32.160, 94.000],
  ["M9", 32.160, 96.000],
  ["M9", 32.160, 98.000],
  ["M9", 32.160, 100.000],
  ["M9", 32.160, 102.000],
  ["M9", 32.160, 104.000],
  ["M9", 32.160, 106.000],
  ["M9", 32.160, 108.000],
  ["M9", 82.160, 92.000],
  ["M9", 82.160, 94.000],
  ["M9", 82.160, 96.000],
  ["M9", 82.160, 98.000],
  ["M9", 82.160, 100.000],
  ["M9", 82.160, 102.000],
  ["M9", 82.160, 104.000],
  ["M9", 82.160, 106.000],
  ["M9", 82.160, 108.000],
  ["M9", 132.160, 92.000],
  ["M9", 132.160, 94.000],
  ["M9", 132.160, 96.000],
  ["M9", 132.160, 98.000],
  ["M9", 132.160, 100.000],
  ["M9", 132.160, 102.000],
  ["M9", 132.160, 104.000],
  ["M9", 132.160, 106.000],
  ["M9", 132.160, 108.000],
  ["M9", 182.160, 92.000],
  ["M9", 182.160, 94.000],
  ["M9", 182.160, 96.000],
  ["M9", 182.160, 98.000],
  ["M9", 182.160, 100.000],
  ["M9", 182.160, 102.000],
  ["M9", 182.160, 104.000],
  ["M9", 182.160, 106.000],
  ["M9", 182.160, 108.000],
  ["M9", 32.160, 142.000],
  ["M9", 32.160, 144.000],
  ["M9", 32.160, 146.000],
  ["M9", 32.160, 148.000],
  ["M9", 32.160, 150.000],
  ["M9", 32.160, 152.000],
  ["M9", 32.160, 154.000],
  ["M9", 32.160, 156.000],
  ["M9", 32.160, 158.000],
  ["M9", 82.160, 142.000],
  ["M9", 82.160, 144.000],
  ["M9", 82.160, 146.000],
  ["M9", 82.160, 148.000],
  ["M9", 82.160, 150.000],
  ["M9", 82.160, 152.000],
  ["M9", 82.160, 154.000],
  ["M9", 82.160, 156.000],
  ["M9", 82.160, 158.000],
  ["M9", 132.160, 142.000],
  ["M9", 132.160, 144.000],
  ["M9", 132.160, 146.000],
  ["M9", 132.160, 148.000],
  ["M9", 132.160, 150.000],
  ["M9", 132.160, 152.000],
  ["M9", 132.160, 154.000],
  ["M9", 132.160, 156.000],
  ["M9", 132.160, 158.000],
  ["M9", 182.160, 142.000],
  ["M9", 182.160, 144.000],
  ["M9", 182.160, 146.000],
  ["M9", 182.160, 148.000],
  ["M9", 182.160, 150.000],
  ["M9", 182.160, 152.000],
  ["M9", 182.160, 154.000],
  ["M9", 182.160, 156.000],
  ["M9", 182.160, 158.000],
  ["M9", 32.160, 192.000],
  ["M9", 32.160, 194.000],
  ["M9", 32.160, 196.000],
  ["M9", 32.160, 198.000],
  ["M9", 32.160, 200.000],
  ["M9", 32.160, 202.000],
  ["M9", 32.160, 204.000],
  ["M9", 32.160, 206.000],
  ["M9", 32.160, 208.000],
  ["M9", 82.160, 192.000],
  ["M9", 82.160, 194.000],
  ["M9", 82.160, 196.000],
  ["M9", 82.160, 198.000],
  ["M9", 82.160, 200.000],
  ["M9", 82.160, 202.000],
  ["M9", 82.160, 204.000],
  ["M9", 82.160, 206.000],
  ["M9", 82.160, 208.000],
  ["M9", 132.160, 192.000],
  ["M9", 132.160, 194.000],
  ["M9", 132.160, 196.000],
  ["M9", 132.160, 198.000],
  ["M9", 132.160, 200.000],
  ["M9", 132.160, 202.000],
  ["M9", 132.160, 204.000],
  ["M9", 132.160, 206.000],
  ["M9", 132.160, 208.000],
  ["M9", 182.160, 192.000],
  ["M9", 182.160, 194.000],
  ["M9", 182.160, 196.000],
  ["M9", 182.160, 198.000],
  ["M9", 182.160, 200.000],
  ["M9", 182.160, 202.000],
  ["M9", 182.160, 204.000],
  ["M9", 182.160, 206.000],
  ["M9", 182.160, 208.000],
  ["M9", 32.160, 242.000],
  ["M9", 32.160, 244.000],
  ["M9", 32.160, 246.000],
  ["M9", 32.160, 248.000],
  ["M9", 32.160, 250.000],
  ["M9", 32.160, 252.000],
  ["M9", 32.160, 254.000],
  ["M9", 32.160, 256.000],
  ["M9", 32.160, 258.000],
  ["M9", 82.160, 242.000],
  ["M9", 82.160, 244.000],
  ["M9", 82.160, 246.000],
  ["M9", 82.160, 248.000],
  ["M9", 82.160, 250.000],
  ["M9", 82.160, 252.000],
  ["M9", 82.160, 254.000],
  ["M9", 82.160, 256.000],
  ["M9", 82.160, 258.000],
  ["M9", 132.160, 242.000],
  ["M9", 132.160, 244.000],
  ["M9", 132.160, 246.000],
  ["M9", 132.160, 248.000],
  ["M9", 132.160, 250.000],
  ["M9", 132.160, 252.000],
  ["M9", 132.160, 254.000],
  ["M9", 132.160, 256.000],
  ["M9", 132.160, 258.000],
  ["M9", 182.160, 242.000],
  ["M9", 182.160, 244.000],
  ["M9", 182.160, 246.000],
  ["M9", 182.160, 248.000],
  ["M9", 182.160, 250.000],
  ["M9", 182.160, 252.000],
  ["M9", 182.160, 254.000],
  ["M9", 182.160, 256.000],
  ["M9", 182.160, 258.000],
]
