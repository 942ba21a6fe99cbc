# feed points for sign-off, written by scripts/ir_sources.py from 1_floorplan.def
[power]
sources.VDD = [
  ["M9", 23.500, 19.000],
  ["M9", 23.500, 23.000],
  ["M9", 23.500, 27.000],
  ["M9", 23.500, 31.000],
  ["M9", 21.900, 19.000],
  ["M9", 21.900, 23.000],
  ["M9", 21.900, 27.000],
  ["M9", 21.900, 31.000],
  ["M9", 20.300, 19.000],
  ["M9", 20.300, 23.000],
  ["M9", 20.300, 27.000],
  ["M9", 20.300, 31.000],
  ["M9", 23.500, 119.000],
  ["M9", 23.500, 123.000],
  ["M9", 23.500, 127.000],
  ["M9", 23.500, 131.000],
  ["M9", 21.900, 119.000],
  ["M9", 21.900, 123.000],
  ["M9", 21.900, 127.000],
  ["M9", 21.900, 131.000],
  ["M9", 20.300, 119.000],
  ["M9", 20.300, 123.000],
  ["M9", 20.300, 127.000],
  ["M9", 20.300, 131.000],
  ["M9", 23.500, 219.000],
  ["M9", 23.500, 223.000],
  ["M9", 23.500, 227.000],
  ["M9", 23.500, 231.000],
  ["M9", 21.900, 219.000],
  ["M9", 21.900, 223.000],
  ["M9", 21.900, 227.000],
  ["M9", 21.900, 231.000],
  ["M9", 20.300, 219.000],
  ["M9", 20.300, 223.000],
  ["M9", 20.300, 227.000],
  ["M9", 20.300, 231.000],
  ["M9", 23.500, 319.000],
  ["M9", 23.500, 323.000],
  ["M9", 23.500, 327.000],
  ["M9", 23.500, 331.000],
  ["M9", 21.900, 319.000],
  ["M9", 21.900, 323.000],
  ["M9", 21.900, 327.000],
  ["M9", 21.900, 331.000],
  ["M9", 20.300, 319.000],
  ["M9", 20.300, 323.000],
  ["M9", 20.300, 327.000],
  ["M9", 20.300, 331.000],
  ["M9", 73.500, 69.000],
  ["M9", 73.500, 73.000],
  ["M9", 73.500, 77.000],
  ["M9", 73.500, 81.000],
  ["M9", 71.900, 69.000],
  ["M9", 71.900, 73.000],
  ["M9", 71.900, 77.000],
  ["M9", 71.900, 81.000],
  ["M9", 70.300, 69.000],
  ["M9", 70.300, 73.000],
  ["M9", 70.300, 77.000],
  ["M9", 70.300, 81.000],
  ["M9", 73.500, 169.000],
  ["M9", 73.500, 173.000],
  ["M9", 73.500, 177.000],
  ["M9", 73.500, 181.000],
  ["M9", 71.900, 169.000],
  ["M9", 71.900, 173.000],
  ["M9", 71.900, 177.000],
  ["M9", 71.900, 181.000],
  ["M9", 70.300, 169.000],
  ["M9", 70.300, 173.000],
  ["M9", 70.300, 177.000],
  ["M9", 70.300, 181.000],
  ["M9", 73.500, 269.000],
  ["M9", 73.500, 273.000],
  ["M9", 73.500, 277.000],
  ["M9", 73.500, 281.000],
  ["M9", 71.900, 269.000],
  ["M9", 71.900, 273.000],
  ["M9", 71.900, 277.000],
  ["M9", 71.900, 281.000],
  ["M9", 70.300, 269.000],
  ["M9", 70.300, 273.000],
  ["M9", 70.300, 277.000],
  ["M9", 70.300, 281.000],
  ["M9", 123.500, 19.000],
  ["M9", 123.500, 23.000],
  ["M9", 123.500, 27.000],
  ["M9", 123.500, 31.000],
  ["M9", 121.900, 19.000],
  ["M9", 121.900, 23.000],
  ["M9", 121.900, 27.000],
  ["M9", 121.900, 31.000],
  ["M9", 120.300, 19.000],
  ["M9", 120.300, 23.000],
  ["M9", 120.300, 27.000],
  ["M9", 120.300, 31.000],
  ["M9", 123.500, 119.000],
  ["M9", 123.500, 123.000],
  ["M9", 123.500, 127.000],
  ["M9", 123.500, 131.000],
  ["M9", 121.900, 119.000],
  ["M9", 121.900, 123.000],
  ["M9", 121.900, 127.000],
  ["M9", 121.900, 131.000],
  ["M9", 120.300, 119.000],
  ["M9", 120.300, 123.000],
  ["M9", 120.300, 127.000],
  ["M9", 120.300, 131.000],
  ["M9", 123.500, 219.000],
  ["M9", 123.500, 223.000],
  ["M9", 123.500, 227.000],
  ["M9", 123.500, 231.000],
  ["M9", 121.900, 219.000],
  ["M9", 121.900, 223.000],
  ["M9", 121.900, 227.000],
  ["M9", 121.900, 231.000],
  ["M9", 120.300, 219.000],
  ["M9", 120.300, 223.000],
  ["M9", 120.300, 227.000],
  ["M9", 120.300, 231.000],
  ["M9", 123.500, 319.000],
  ["M9", 123.500, 323.000],
  ["M9", 123.500, 327.000],
  ["M9", 123.500, 331.000],
  ["M9", 121.900, 319.000],
  ["M9", 121.900, 323.000],
  ["M9", 121.900, 327.000],
  ["M9", 121.900, 331.000],
  ["M9", 120.300, 319.000],
  ["M9", 120.300, 323.000],
  ["M9", 120.300, 327.000],
  ["M9", 120.300, 331.000],
  ["M9", 173.500, 69.000],
  ["M9", 173.500, 73.000],
  ["M9", 173.500, 77.000],
  ["M9", 173.500, 81.000],
  ["M9", 171.900, 69.000],
  ["M9", 171.900, 73.000],
  ["M9", 171.900, 77.000],
  ["M9", 171.900, 81.000],
  ["M9", 170.300, 69.000],
  ["M9", 170.300, 73.000],
  ["M9", 170.300, 77.000],
  ["M9", 170.300, 81.000],
  ["M9", 173.500, 169.000],
  ["M9", 173.500, 173.000],
  ["M9", 173.500, 177.000],
  ["M9", 173.500, 181.000],
  ["M9", 171.900, 169.000],
  ["M9", 171.900, 173.000],
  ["M9", 171.900, 177.000],
  ["M9", 171.900, 181.000],
  ["M9", 170.300, 169.000],
  ["M9", 170.300, 173.000],
  ["M9", 170.300, 177.000],
  ["M9", 170.300, 181.000],
  ["M9", 173.500, 269.000],
  ["M9", 173.500, 273.000],
  ["M9", 173.500, 277.000],
  ["M9", 173.500, 281.000],
  ["M9", 171.900, 269.000],
  ["M9", 171.900, 273.000],
  ["M9", 171.900, 277.000],
  ["M9", 171.900, 281.000],
  ["M9", 170.300, 269.000],
  ["M9", 170.300, 273.000],
  ["M9", 170.300, 277.000],
  ["M9", 170.300, 281.000],
  ["M9", 223.500, 19.000],
  ["M9", 223.500, 23.000],
  ["M9", 223.500, 27.000],
  ["M9", 223.500, 31.000],
  ["M9", 221.900, 19.000],
  ["M9", 221.900, 23.000],
  ["M9", 221.900, 27.000],
  ["M9", 221.900, 31.000],
  ["M9", 220.300, 19.000],
  ["M9", 220.300, 23.000],
  ["M9", 220.300, 27.000],
  ["M9", 220.300, 31.000],
  ["M9", 223.500, 119.000],
  ["M9", 223.500, 123.000],
  ["M9", 223.500, 127.000],
  ["M9", 223.500, 131.000],
  ["M9", 221.900, 119.000],
  ["M9", 221.900, 123.000],
  ["M9", 221.900, 127.000],
  ["M9", 221.900, 131.000],
  ["M9", 220.300, 119.000],
  ["M9", 220.300, 123.000],
  ["M9", 220.300, 127.000],
  ["M9", 220.300, 131.000],
  ["M9", 223.500, 219.000],
  ["M9", 223.500, 223.000],
  ["M9", 223.500, 227.000],
  ["M9", 223.500, 231.000],
  ["M9", 221.900, 219.000],
  ["M9", 221.900, 223.000],
  ["M9", 221.900, 227.000],
  ["M9", 221.900, 231.000],
  ["M9", 220.300, 219.000],
  ["M9", 220.300, 223.000],
  ["M9", 220.300, 227.000],
  ["M9", 220.300, 231.000],
  ["M9", 223.500, 319.000],
  ["M9", 223.500, 323.000],
  ["M9", 223.500, 327.000],
  ["M9", 223.500, 331.000],
  ["M9", 221.900, 319.000],
  ["M9", 221.900, 323.000],
  ["M9", 221.900, 327.000],
  ["M9", 221.900, 331.000],
  ["M9", 220.300, 319.000],
  ["M9", 220.300, 323.000],
  ["M9", 220.300, 327.000],
  ["M9", 220.300, 331.000],
]
sources.VSS = [
  ["M9", 26.500, 69.000],
  ["M9", 26.500, 73.000],
  ["M9", 26.500, 77.000],
  ["M9", 26.500, 81.000],
  ["M9", 28.100, 69.000],
  ["M9", 28.100, 73.000],
  ["M9", 28.100, 77.000],
  ["M9", 28.100, 81.000],
  ["M9", 29.700, 69.000],
  ["M9", 29.700, 73.000],
  ["M9", 29.700, 77.000],
  ["M9", 29.700, 81.000],
  ["M9", 26.500, 169.000],
  ["M9", 26.500, 173.000],
  ["M9", 26.500, 177.000],
  ["M9", 26.500, 181.000],
  ["M9", 28.100, 169.000],
  ["M9", 28.100, 173.000],
  ["M9", 28.100, 177.000],
  ["M9", 28.100, 181.000],
  ["M9", 29.700, 169.000],
  ["M9", 29.700, 173.000],
  ["M9", 29.700, 177.000],
  ["M9", 29.700, 181.000],
  ["M9", 26.500, 269.000],
  ["M9", 26.500, 273.000],
  ["M9", 26.500, 277.000],
  ["M9", 26.500, 281.000],
  ["M9", 28.100, 269.000],
  ["M9", 28.100, 273.000],
  ["M9", 28.100, 277.000],
  ["M9", 28.100, 281.000],
  ["M9", 29.700, 269.000],
  ["M9", 29.700, 273.000],
  ["M9", 29.700, 277.000],
  ["M9", 29.700, 281.000],
  ["M9", 76.500, 19.000],
  ["M9", 76.500, 23.000],
  ["M9", 76.500, 27.000],
  ["M9", 76.500, 31.000],
  ["M9", 78.100, 19.000],
  ["M9", 78.100, 23.000],
  ["M9", 78.100, 27.000],
  ["M9", 78.100, 31.000],
  ["M9", 79.700, 19.000],
  ["M9", 79.700, 23.000],
  ["M9", 79.700, 27.000],
  ["M9", 79.700, 31.000],
  ["M9", 76.500, 119.000],
  ["M9", 76.500, 123.000],
  ["M9", 76.500, 127.000],
  ["M9", 76.500, 131.000],
  ["M9", 78.100, 119.000],
  ["M9", 78.100, 123.000],
  ["M9", 78.100, 127.000],
  ["M9", 78.100, 131.000],
  ["M9", 79.700, 119.000],
  ["M9", 79.700, 123.000],
  ["M9", 79.700, 127.000],
  ["M9", 79.700, 131.000],
  ["M9", 76.500, 219.000],
  ["M9", 76.500, 223.000],
  ["M9", 76.500, 227.000],
  ["M9", 76.500, 231.000],
  ["M9", 78.100, 219.000],
  ["M9", 78.100, 223.000],
  ["M9", 78.100, 227.000],
  ["M9", 78.100, 231.000],
  ["M9", 79.700, 219.000],
  ["M9", 79.700, 223.000],
  ["M9", 79.700, 227.000],
  ["M9", 79.700, 231.000],
  ["M9", 76.500, 319.000],
  ["M9", 76.500, 323.000],
  ["M9", 76.500, 327.000],
  ["M9", 76.500, 331.000],
  ["M9", 78.100, 319.000],
  ["M9", 78.100, 323.000],
  ["M9", 78.100, 327.000],
  ["M9", 78.100, 331.000],
  ["M9", 79.700, 319.000],
  ["M9", 79.700, 323.000],
  ["M9", 79.700, 327.000],
  ["M9", 79.700, 331.000],
  ["M9", 126.500, 69.000],
  ["M9", 126.500, 73.000],
  ["M9", 126.500, 77.000],
  ["M9", 126.500, 81.000],
  ["M9", 128.100, 69.000],
  ["M9", 128.100, 73.000],
  ["M9", 128.100, 77.000],
  ["M9", 128.100, 81.000],
  ["M9", 129.700, 69.000],
  ["M9", 129.700, 73.000],
  ["M9", 129.700, 77.000],
  ["M9", 129.700, 81.000],
  ["M9", 126.500, 169.000],
  ["M9", 126.500, 173.000],
  ["M9", 126.500, 177.000],
  ["M9", 126.500, 181.000],
  ["M9", 128.100, 169.000],
  ["M9", 128.100, 173.000],
  ["M9", 128.100, 177.000],
  ["M9", 128.100, 181.000],
  ["M9", 129.700, 169.000],
  ["M9", 129.700, 173.000],
  ["M9", 129.700, 177.000],
  ["M9", 129.700, 181.000],
  ["M9", 126.500, 269.000],
  ["M9", 126.500, 273.000],
  ["M9", 126.500, 277.000],
  ["M9", 126.500, 281.000],
  ["M9", 128.100, 269.000],
  ["M9", 128.100, 273.000],
  ["M9", 128.100, 277.000],
  ["M9", 128.100, 281.000],
  ["M9", 129.700, 269.000],
  ["M9", 129.700, 273.000],
  ["M9", 129.700, 277.000],
  ["M9", 129.700, 281.000],
  ["M9", 176.500, 19.000],
  ["M9", 176.500, 23.000],
  ["M9", 176.500, 27.000],
  ["M9", 176.500, 31.000],
  ["M9", 178.100, 19.000],
  ["M9", 178.100, 23.000],
  ["M9", 178.100, 27.000],
  ["M9", 178.100, 31.000],
  ["M9", 179.700, 19.000],
  ["M9", 179.700, 23.000],
  ["M9", 179.700, 27.000],
  ["M9", 179.700, 31.000],
  ["M9", 176.500, 119.000],
  ["M9", 176.500, 123.000],
  ["M9", 176.500, 127.000],
  ["M9", 176.500, 131.000],
  ["M9", 178.100, 119.000],
  ["M9", 178.100, 123.000],
  ["M9", 178.100, 127.000],
  ["M9", 178.100, 131.000],
  ["M9", 179.700, 119.000],
  ["M9", 179.700, 123.000],
  ["M9", 179.700, 127.000],
  ["M9", 179.700, 131.000],
  ["M9", 176.500, 219.000],
  ["M9", 176.500, 223.000],
  ["M9", 176.500, 227.000],
  ["M9", 176.500, 231.000],
  ["M9", 178.100, 219.000],
  ["M9", 178.100, 223.000],
  ["M9", 178.100, 227.000],
  ["M9", 178.100, 231.000],
  ["M9", 179.700, 219.000],
  ["M9", 179.700, 223.000],
  ["M9", 179.700, 227.000],
  ["M9", 179.700, 231.000],
  ["M9", 176.500, 319.000],
  ["M9", 176.500, 323.000],
  ["M9", 176.500, 327.000],
  ["M9", 176.500, 331.000],
  ["M9", 178.100, 319.000],
  ["M9", 178.100, 323.000],
  ["M9", 178.100, 327.000],
  ["M9", 178.100, 331.000],
  ["M9", 179.700, 319.000],
  ["M9", 179.700, 323.000],
  ["M9", 179.700, 327.000],
  ["M9", 179.700, 331.000],
  ["M9", 226.500, 69.000],
  ["M9", 226.500, 73.000],
  ["M9", 226.500, 77.000],
  ["M9", 226.500, 81.000],
  ["M9", 228.100, 69.000],
  ["M9", 228.100, 73.000],
  ["M9", 228.100, 77.000],
  ["M9", 228.100, 81.000],
  ["M9", 229.700, 69.000],
  ["M9", 229.700, 73.000],
  ["M9", 229.700, 77.000],
  ["M9", 229.700, 81.000],
  ["M9", 226.500, 169.000],
  ["M9", 226.500, 173.000],
  ["M9", 226.500, 177.000],
  ["M9", 226.500, 181.000],
  ["M9", 228.100, 169.000],
  ["M9", 228.100, 173.000],
  ["M9", 228.100, 177.000],
  ["M9", 228.100, 181.000],
  ["M9", 229.700, 169.000],
  ["M9", 229.700, 173.000],
  ["M9", 229.700, 177.000],
  ["M9", 229.700, 181.000],
  ["M9", 226.500, 269.000],
  ["M9", 226.500, 273.000],
  ["M9", 226.500, 277.000],
  ["M9", 226.500, 281.000],
  ["M9", 228.100, 269.000],
  ["M9", 228.100, 273.000],
  ["M9", 228.100, 277.000],
  ["M9", 228.100, 281.000],
  ["M9", 229.700, 269.000],
  ["M9", 229.700, 273.000],
  ["M9", 229.700, 277.000],
  ["M9", 229.700, 281.000],
]
