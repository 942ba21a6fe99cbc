# feed points for sign-off, written by scripts/ir_sources.py from 1_floorplan.def
[power]
sources.VDD = [
  ["M9", 23.800, 19.000],
  ["M9", 23.800, 23.000],
  ["M9", 23.800, 27.000],
  ["M9", 23.800, 31.000],
  ["M9", 22.800, 19.000],
  ["M9", 22.800, 23.000],
  ["M9", 22.800, 27.000],
  ["M9", 22.800, 31.000],
  ["M9", 20.800, 19.000],
  ["M9", 20.800, 23.000],
  ["M9", 20.800, 27.000],
  ["M9", 20.800, 31.000],
  ["M9", 19.800, 19.000],
  ["M9", 19.800, 23.000],
  ["M9", 19.800, 27.000],
  ["M9", 19.800, 31.000],
  ["M9", 23.800, 119.000],
  ["M9", 23.800, 123.000],
  ["M9", 23.800, 127.000],
  ["M9", 23.800, 131.000],
  ["M9", 22.800, 119.000],
  ["M9", 22.800, 123.000],
  ["M9", 22.800, 127.000],
  ["M9", 22.800, 131.000],
  ["M9", 20.800, 119.000],
  ["M9", 20.800, 123.000],
  ["M9", 20.800, 127.000],
  ["M9", 20.800, 131.000],
  ["M9", 19.800, 119.000],
  ["M9", 19.800, 123.000],
  ["M9", 19.800, 127.000],
  ["M9", 19.800, 131.000],
  ["M9", 23.800, 219.000],
  ["M9", 23.800, 223.000],
  ["M9", 23.800, 227.000],
  ["M9", 23.800, 231.000],
  ["M9", 22.800, 219.000],
  ["M9", 22.800, 223.000],
  ["M9", 22.800, 227.000],
  ["M9", 22.800, 231.000],
  ["M9", 20.800, 219.000],
  ["M9", 20.800, 223.000],
  ["M9", 20.800, 227.000],
  ["M9", 20.800, 231.000],
  ["M9", 19.800, 219.000],
  ["M9", 19.800, 223.000],
  ["M9", 19.800, 227.000],
  ["M9", 19.800, 231.000],
  ["M9", 73.800, 69.000],
  ["M9", 73.800, 73.000],
  ["M9", 73.800, 77.000],
  ["M9", 73.800, 81.000],
  ["M9", 72.800, 69.000],
  ["M9", 72.800, 73.000],
  ["M9", 72.800, 77.000],
  ["M9", 72.800, 81.000],
  ["M9", 70.800, 69.000],
  ["M9", 70.800, 73.000],
  ["M9", 70.800, 77.000],
  ["M9", 70.800, 81.000],
  ["M9", 69.800, 69.000],
  ["M9", 69.800, 73.000],
  ["M9", 69.800, 77.000],
  ["M9", 69.800, 81.000],
  ["M9", 73.800, 169.000],
  ["M9", 73.800, 173.000],
  ["M9", 73.800, 177.000],
  ["M9", 73.800, 181.000],
  ["M9", 72.800, 169.000],
  ["M9", 72.800, 173.000],
  ["M9", 72.800, 177.000],
  ["M9", 72.800, 181.000],
  ["M9", 70.800, 169.000],
  ["M9", 70.800, 173.000],
  ["M9", 70.800, 177.000],
  ["M9", 70.800, 181.000],
  ["M9", 69.800, 169.000],
  ["M9", 69.800, 173.000],
  ["M9", 69.800, 177.000],
  ["M9", 69.800, 181.000],
  ["M9", 123.800, 19.000],
  ["M9", 123.800, 23.000],
  ["M9", 123.800, 27.000],
  ["M9", 123.800, 31.000],
  ["M9", 122.800, 19.000],
  ["M9", 122.800, 23.000],
  ["M9", 122.800, 27.000],
  ["M9", 122.800, 31.000],
  ["M9", 120.800, 19.000],
  ["M9", 120.800, 23.000],
  ["M9", 120.800, 27.000],
  ["M9", 120.800, 31.000],
  ["M9", 119.800, 19.000],
  ["M9", 119.800, 23.000],
  ["M9", 119.800, 27.000],
  ["M9", 119.800, 31.000],
  ["M9", 123.800, 119.000],
  ["M9", 123.800, 123.000],
  ["M9", 123.800, 127.000],
  ["M9", 123.800, 131.000],
  ["M9", 122.800, 119.000],
  ["M9", 122.800, 123.000],
  ["M9", 122.800, 127.000],
  ["M9", 122.800, 131.000],
  ["M9", 120.800, 119.000],
  ["M9", 120.800, 123.000],
  ["M9", 120.800, 127.000],
  ["M9", 120.800, 131.000],
  ["M9", 119.800, 119.000],
  ["M9", 119.800, 123.000],
  ["M9", 119.800, 127.000],
  ["M9", 119.800, 131.000],
  ["M9", 123.800, 219.000],
  ["M9", 123.800, 223.000],
  ["M9", 123.800, 227.000],
  ["M9", 123.800, 231.000],
  ["M9", 122.800, 219.000],
  ["M9", 122.800, 223.000],
  ["M9", 122.800, 227.000],
  ["M9", 122.800, 231.000],
  ["M9", 120.800, 219.000],
  ["M9", 120.800, 223.000],
  ["M9", 120.800, 227.000],
  ["M9", 120.800, 231.000],
  ["M9", 119.800, 219.000],
  ["M9", 119.800, 223.000],
  ["M9", 119.800, 227.000],
  ["M9", 119.800, 231.000],
  ["M9", 173.800, 69.000],
  ["M9", 173.800, 73.000],
  ["M9", 173.800, 77.000],
  ["M9", 173.800, 81.000],
  ["M9", 172.800, 69.000],
  ["M9", 172.800, 73.000],
  ["M9", 172.800, 77.000],
  ["M9", 172.800, 81.000],
  ["M9", 170.800, 69.000],
  ["M9", 170.800, 73.000],
  ["M9", 170.800, 77.000],
  ["M9", 170.800, 81.000],
  ["M9", 169.800, 69.000],
  ["M9", 169.800, 73.000],
  ["M9", 169.800, 77.000],
  ["M9", 169.800, 81.000],
  ["M9", 173.800, 169.000],
  ["M9", 173.800, 173.000],
  ["M9", 173.800, 177.000],
  ["M9", 173.800, 181.000],
  ["M9", 172.800, 169.000],
  ["M9", 172.800, 173.000],
  ["M9", 172.800, 177.000],
  ["M9", 172.800, 181.000],
  ["M9", 170.800, 169.000],
  ["M9", 170.800, 173.000],
  ["M9", 170.800, 177.000],
  ["M9", 170.800, 181.000],
  ["M9", 169.800, 169.000],
  ["M9", 169.800, 173.000],
  ["M9", 169.800, 177.000],
  ["M9", 169.800, 181.000],
  ["M9", 223.800, 19.000],
  ["M9", 223.800, 23.000],
  ["M9", 223.800, 27.000],
  ["M9", 223.800, 31.000],
  ["M9", 222.800, 19.000],
  ["M9", 222.800, 23.000],
  ["M9", 222.800, 27.000],
  ["M9", 222.800, 31.000],
  ["M9", 220.800, 19.000],
  ["M9", 220.800, 23.000],
  ["M9", 220.800, 27.000],
  ["M9", 220.800, 31.000],
  ["M9", 219.800, 19.000],
  ["M9", 219.800, 23.000],
  ["M9", 219.800, 27.000],
  ["M9", 219.800, 31.000],
  ["M9", 223.800, 119.000],
  ["M9", 223.800, 123.000],
  ["M9", 223.800, 127.000],
  ["M9", 223.800, 131.000],
  ["M9", 222.800, 119.000],
  ["M9", 222.800, 123.000],
  ["M9", 222.800, 127.000],
  ["M9", 222.800, 131.000],
  ["M9", 220.800, 119.000],
  ["M9", 220.800, 123.000],
  ["M9", 220.800, 127.000],
  ["M9", 220.800, 131.000],
  ["M9", 219.800, 119.000],
  ["M9", 219.800, 123.000],
  ["M9", 219.800, 127.000],
  ["M9", 219.800, 131.000],
  ["M9", 223.800, 219.000],
  ["M9", 223.800, 223.000],
  ["M9", 223.800, 227.000],
  ["M9", 223.800, 231.000],
  ["M9", 222.800, 219.000],
  ["M9", 222.800, 223.000],
  ["M9", 222.800, 227.000],
  ["M9", 222.800, 231.000],
  ["M9", 220.800, 219.000],
  ["M9", 220.800, 223.000],
  ["M9", 220.800, 227.000],
  ["M9", 220.800, 231.000],
  ["M9", 219.800, 219.000],
  ["M9", 219.800, 223.000],
  ["M9", 219.800, 227.000],
  ["M9", 219.800, 231.000],
]
sources.VSS = [
  ["M9", 26.200, 69.000],
  ["M9", 26.200, 73.000],
  ["M9", 26.200, 77.000],
  ["M9", 26.200, 81.000],
  ["M9", 27.200, 69.000],
  ["M9", 27.200, 73.000],
  ["M9", 27.200, 77.000],
  ["M9", 27.200, 81.000],
  ["M9", 29.200, 69.000],
  ["M9", 29.200, 73.000],
  ["M9", 29.200, 77.000],
  ["M9", 29.200, 81.000],
  ["M9", 30.200, 69.000],
  ["M9", 30.200, 73.000],
  ["M9", 30.200, 77.000],
  ["M9", 30.200, 81.000],
  ["M9", 26.200, 169.000],
  ["M9", 26.200, 173.000],
  ["M9", 26.200, 177.000],
  ["M9", 26.200, 181.000],
  ["M9", 27.200, 169.000],
  ["M9", 27.200, 173.000],
  ["M9", 27.200, 177.000],
  ["M9", 27.200, 181.000],
  ["M9", 29.200, 169.000],
  ["M9", 29.200, 173.000],
  ["M9", 29.200, 177.000],
  ["M9", 29.200, 181.000],
  ["M9", 30.200, 169.000],
  ["M9", 30.200, 173.000],
  ["M9", 30.200, 177.000],
  ["M9", 30.200, 181.000],
  ["M9", 76.200, 19.000],
  ["M9", 76.200, 23.000],
  ["M9", 76.200, 27.000],
  ["M9", 76.200, 31.000],
  ["M9", 77.200, 19.000],
  ["M9", 77.200, 23.000],
  ["M9", 77.200, 27.000],
  ["M9", 77.200, 31.000],
  ["M9", 79.200, 19.000],
  ["M9", 79.200, 23.000],
  ["M9", 79.200, 27.000],
  ["M9", 79.200, 31.000],
  ["M9", 80.200, 19.000],
  ["M9", 80.200, 23.000],
  ["M9", 80.200, 27.000],
  ["M9", 80.200, 31.000],
  ["M9", 76.200, 119.000],
  ["M9", 76.200, 123.000],
  ["M9", 76.200, 127.000],
  ["M9", 76.200, 131.000],
  ["M9", 77.200, 119.000],
  ["M9", 77.200, 123.000],
  ["M9", 77.200, 127.000],
  ["M9", 77.200, 131.000],
  ["M9", 79.200, 119.000],
  ["M9", 79.200, 123.000],
  ["M9", 79.200, 127.000],
  ["M9", 79.200, 131.000],
  ["M9", 80.200, 119.000],
  ["M9", 80.200, 123.000],
  ["M9", 80.200, 127.000],
  ["M9", 80.200, 131.000],
  ["M9", 76.200, 219.000],
  ["M9", 76.200, 223.000],
  ["M9", 76.200, 227.000],
  ["M9", 76.200, 231.000],
  ["M9", 77.200, 219.000],
  ["M9", 77.200, 223.000],
  ["M9", 77.200, 227.000],
  ["M9", 77.200, 231.000],
  ["M9", 79.200, 219.000],
  ["M9", 79.200, 223.000],
  ["M9", 79.200, 227.000],
  ["M9", 79.200, 231.000],
  ["M9", 80.200, 219.000],
  ["M9", 80.200, 223.000],
  ["M9", 80.200, 227.000],
  ["M9", 80.200, 231.000],
  ["M9", 126.200, 69.000],
  ["M9", 126.200, 73.000],
  ["M9", 126.200, 77.000],
  ["M9", 126.200, 81.000],
  ["M9", 127.200, 69.000],
  ["M9", 127.200, 73.000],
  ["M9", 127.200, 77.000],
  ["M9", 127.200, 81.000],
  ["M9", 129.200, 69.000],
  ["M9", 129.200, 73.000],
  ["M9", 129.200, 77.000],
  ["M9", 129.200, 81.000],
  ["M9", 130.200, 69.000],
  ["M9", 130.200, 73.000],
  ["M9", 130.200, 77.000],
  ["M9", 130.200, 81.000],
  ["M9", 126.200, 169.000],
  ["M9", 126.200, 173.000],
  ["M9", 126.200, 177.000],
  ["M9", 126.200, 181.000],
  ["M9", 127.200, 169.000],
  ["M9", 127.200, 173.000],
  ["M9", 127.200, 177.000],
  ["M9", 127.200, 181.000],
  ["M9", 129.200, 169.000],
  ["M9", 129.200, 173.000],
  ["M9", 129.200, 177.000],
  ["M9", 129.200, 181.000],
  ["M9", 130.200, 169.000],
  ["M9", 130.200, 173.000],
  ["M9", 130.200, 177.000],
  ["M9", 130.200, 181.000],
  ["M9", 176.200, 19.000],
  ["M9", 176.200, 23.000],
  ["M9", 176.200, 27.000],
  ["M9", 176.200, 31.000],
  ["M9", 177.200, 19.000],
  ["M9", 177.200, 23.000],
  ["M9", 177.200, 27.000],
  ["M9", 177.200, 31.000],
  ["M9", 179.200, 19.000],
  ["M9", 179.200, 23.000],
  ["M9", 179.200, 27.000],
  ["M9", 179.200, 31.000],
  ["M9", 180.200, 19.000],
  ["M9", 180.200, 23.000],
  ["M9", 180.200, 27.000],
  ["M9", 180.200, 31.000],
  ["M9", 176.200, 119.000],
  ["M9", 176.200, 123.000],
  ["M9", 176.200, 127.000],
  ["M9", 176.200, 131.000],
  ["M9", 177.200, 119.000],
  ["M9", 177.200, 123.000],
  ["M9", 177.200, 127.000],
  ["M9", 177.200, 131.000],
  ["M9", 179.200, 119.000],
  ["M9", 179.200, 123.000],
  ["M9", 179.200, 127.000],
  ["M9", 179.200, 131.000],
  ["M9", 180.200, 119.000],
  ["M9", 180.200, 123.000],
  ["M9", 180.200, 127.000],
  ["M9", 180.200, 131.000],
  ["M9", 176.200, 219.000],
  ["M9", 176.200, 223.000],
  ["M9", 176.200, 227.000],
  ["M9", 176.200, 231.000],
  ["M9", 177.200, 219.000],
  ["M9", 177.200, 223.000],
  ["M9", 177.200, 227.000],
  ["M9", 177.200, 231.000],
  ["M9", 179.200, 219.000],
  ["M9", 179.200, 223.000],
  ["M9", 179.200, 227.000],
  ["M9", 179.200, 231.000],
  ["M9", 180.200, 219.000],
  ["M9", 180.200, 223.000],
  ["M9", 180.200, 227.000],
  ["M9", 180.200, 231.000],
  ["M9", 226.200, 69.000],
  ["M9", 226.200, 73.000],
  ["M9", 226.200, 77.000],
  ["M9", 226.200, 81.000],
  ["M9", 227.200, 69.000],
  ["M9", 227.200, 73.000],
  ["M9", 227.200, 77.000],
  ["M9", 227.200, 81.000],
  ["M9", 229.200, 69.000],
  ["M9", 229.200, 73.000],
  ["M9", 229.200, 77.000],
  ["M9", 229.200, 81.000],
  ["M9", 230.200, 69.000],
  ["M9", 230.200, 73.000],
  ["M9", 230.200, 77.000],
  ["M9", 230.200, 81.000],
  ["M9", 226.200, 169.000],
  ["M9", 226.200, 173.000],
  ["M9", 226.200, 177.000],
  ["M9", 226.200, 181.000],
  ["M9", 227.200, 169.000],
  ["M9", 227.200, 173.000],
  ["M9", 227.200, 177.000],
  ["M9", 227.200, 181.000],
  ["M9", 229.200, 169.000],
  ["M9", 229.200, 173.000],
  ["M9", 229.200, 177.000],
  ["M9", 229.200, 181.000],
  ["M9", 230.200, 169.000],
  ["M9", 230.200, 173.000],
  ["M9", 230.200, 177.000],
  ["M9", 230.200, 181.000],
]
