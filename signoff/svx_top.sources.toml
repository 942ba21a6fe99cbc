# feed points for sign-off, written by scripts/ir_sources.py from 1_floorplan.def
[power]
sources.VDD = [
  ["M9", 23.500, 19.000],
  ["M9", 23.500, 23.000],
  ["M9", 23.500, 27.000],
  ["M9", 23.500, 31.000],
  ["M9", 21.000, 19.000],
  ["M9", 21.000, 23.000],
  ["M9", 21.000, 27.000],
  ["M9", 21.000, 31.000],
  ["M9", 18.500, 19.000],
  ["M9", 18.500, 23.000],
  ["M9", 18.500, 27.000],
  ["M9", 18.500, 31.000],
  ["M9", 23.500, 119.000],
  ["M9", 23.500, 123.000],
  ["M9", 23.500, 127.000],
  ["M9", 23.500, 131.000],
  ["M9", 21.000, 119.000],
  ["M9", 21.000, 123.000],
  ["M9", 21.000, 127.000],
  ["M9", 21.000, 131.000],
  ["M9", 18.500, 119.000],
  ["M9", 18.500, 123.000],
  ["M9", 18.500, 127.000],
  ["M9", 18.500, 131.000],
  ["M9", 23.500, 219.000],
  ["M9", 23.500, 223.000],
  ["M9", 23.500, 227.000],
  ["M9", 23.500, 231.000],
  ["M9", 21.000, 219.000],
  ["M9", 21.000, 223.000],
  ["M9", 21.000, 227.000],
  ["M9", 21.000, 231.000],
  ["M9", 18.500, 219.000],
  ["M9", 18.500, 223.000],
  ["M9", 18.500, 227.000],
  ["M9", 18.500, 231.000],
  ["M9", 23.500, 319.000],
  ["M9", 23.500, 323.000],
  ["M9", 23.500, 327.000],
  ["M9", 23.500, 331.000],
  ["M9", 21.000, 319.000],
  ["M9", 21.000, 323.000],
  ["M9", 21.000, 327.000],
  ["M9", 21.000, 331.000],
  ["M9", 18.500, 319.000],
  ["M9", 18.500, 323.000],
  ["M9", 18.500, 327.000],
  ["M9", 18.500, 331.000],
  ["M9", 73.500, 69.000],
  ["M9", 73.500, 73.000],
  ["M9", 73.500, 77.000],
  ["M9", 73.500, 81.000],
  ["M9", 71.000, 69.000],
  ["M9", 71.000, 73.000],
  ["M9", 71.000, 77.000],
  ["M9", 71.000, 81.000],
  ["M9", 68.500, 69.000],
  ["M9", 68.500, 73.000],
  ["M9", 68.500, 77.000],
  ["M9", 68.500, 81.000],
  ["M9", 73.500, 169.000],
  ["M9", 73.500, 173.000],
  ["M9", 73.500, 177.000],
  ["M9", 73.500, 181.000],
  ["M9", 71.000, 169.000],
  ["M9", 71.000, 173.000],
  ["M9", 71.000, 177.000],
  ["M9", 71.000, 181.000],
  ["M9", 68.500, 169.000],
  ["M9", 68.500, 173.000],
  ["M9", 68.500, 177.000],
  ["M9", 68.500, 181.000],
  ["M9", 73.500, 269.000],
  ["M9", 73.500, 273.000],
  ["M9", 73.500, 277.000],
  ["M9", 73.500, 281.000],
  ["M9", 71.000, 269.000],
  ["M9", 71.000, 273.000],
  ["M9", 71.000, 277.000],
  ["M9", 71.000, 281.000],
  ["M9", 68.500, 269.000],
  ["M9", 68.500, 273.000],
  ["M9", 68.500, 277.000],
  ["M9", 68.500, 281.000],
  ["M9", 123.500, 19.000],
  ["M9", 123.500, 23.000],
  ["M9", 123.500, 27.000],
  ["M9", 123.500, 31.000],
  ["M9", 121.000, 19.000],
  ["M9", 121.000, 23.000],
  ["M9", 121.000, 27.000],
  ["M9", 121.000, 31.000],
  ["M9", 118.500, 19.000],
  ["M9", 118.500, 23.000],
  ["M9", 118.500, 27.000],
  ["M9", 118.500, 31.000],
  ["M9", 123.500, 119.000],
  ["M9", 123.500, 123.000],
  ["M9", 123.500, 127.000],
  ["M9", 123.500, 131.000],
  ["M9", 121.000, 119.000],
  ["M9", 121.000, 123.000],
  ["M9", 121.000, 127.000],
  ["M9", 121.000, 131.000],
  ["M9", 118.500, 119.000],
  ["M9", 118.500, 123.000],
  ["M9", 118.500, 127.000],
  ["M9", 118.500, 131.000],
  ["M9", 123.500, 219.000],
  ["M9", 123.500, 223.000],
  ["M9", 123.500, 227.000],
  ["M9", 123.500, 231.000],
  ["M9", 121.000, 219.000],
  ["M9", 121.000, 223.000],
  ["M9", 121.000, 227.000],
  ["M9", 121.000, 231.000],
  ["M9", 118.500, 219.000],
  ["M9", 118.500, 223.000],
  ["M9", 118.500, 227.000],
  ["M9", 118.500, 231.000],
  ["M9", 123.500, 319.000],
  ["M9", 123.500, 323.000],
  ["M9", 123.500, 327.000],
  ["M9", 123.500, 331.000],
  ["M9", 121.000, 319.000],
  ["M9", 121.000, 323.000],
  ["M9", 121.000, 327.000],
  ["M9", 121.000, 331.000],
  ["M9", 118.500, 319.000],
  ["M9", 118.500, 323.000],
  ["M9", 118.500, 327.000],
  ["M9", 118.500, 331.000],
  ["M9", 173.500, 69.000],
  ["M9", 173.500, 73.000],
  ["M9", 173.500, 77.000],
  ["M9", 173.500, 81.000],
  ["M9", 171.000, 69.000],
  ["M9", 171.000, 73.000],
  ["M9", 171.000, 77.000],
  ["M9", 171.000, 81.000],
  ["M9", 168.500, 69.000],
  ["M9", 168.500, 73.000],
  ["M9", 168.500, 77.000],
  ["M9", 168.500, 81.000],
  ["M9", 173.500, 169.000],
  ["M9", 173.500, 173.000],
  ["M9", 173.500, 177.000],
  ["M9", 173.500, 181.000],
  ["M9", 171.000, 169.000],
  ["M9", 171.000, 173.000],
  ["M9", 171.000, 177.000],
  ["M9", 171.000, 181.000],
  ["M9", 168.500, 169.000],
  ["M9", 168.500, 173.000],
  ["M9", 168.500, 177.000],
  ["M9", 168.500, 181.000],
  ["M9", 173.500, 269.000],
  ["M9", 173.500, 273.000],
  ["M9", 173.500, 277.000],
  ["M9", 173.500, 281.000],
  ["M9", 171.000, 269.000],
  ["M9", 171.000, 273.000],
  ["M9", 171.000, 277.000],
  ["M9", 171.000, 281.000],
  ["M9", 168.500, 269.000],
  ["M9", 168.500, 273.000],
  ["M9", 168.500, 277.000],
  ["M9", 168.500, 281.000],
  ["M9", 223.500, 19.000],
  ["M9", 223.500, 23.000],
  ["M9", 223.500, 27.000],
  ["M9", 223.500, 31.000],
  ["M9", 221.000, 19.000],
  ["M9", 221.000, 23.000],
  ["M9", 221.000, 27.000],
  ["M9", 221.000, 31.000],
  ["M9", 218.500, 19.000],
  ["M9", 218.500, 23.000],
  ["M9", 218.500, 27.000],
  ["M9", 218.500, 31.000],
  ["M9", 223.500, 119.000],
  ["M9", 223.500, 123.000],
  ["M9", 223.500, 127.000],
  ["M9", 223.500, 131.000],
  ["M9", 221.000, 119.000],
  ["M9", 221.000, 123.000],
  ["M9", 221.000, 127.000],
  ["M9", 221.000, 131.000],
  ["M9", 218.500, 119.000],
  ["M9", 218.500, 123.000],
  ["M9", 218.500, 127.000],
  ["M9", 218.500, 131.000],
  ["M9", 223.500, 219.000],
  ["M9", 223.500, 223.000],
  ["M9", 223.500, 227.000],
  ["M9", 223.500, 231.000],
  ["M9", 221.000, 219.000],
  ["M9", 221.000, 223.000],
  ["M9", 221.000, 227.000],
  ["M9", 221.000, 231.000],
  ["M9", 218.500, 219.000],
  ["M9", 218.500, 223.000],
  ["M9", 218.500, 227.000],
  ["M9", 218.500, 231.000],
  ["M9", 223.500, 319.000],
  ["M9", 223.500, 323.000],
  ["M9", 223.500, 327.000],
  ["M9", 223.500, 331.000],
  ["M9", 221.000, 319.000],
  ["M9", 221.000, 323.000],
  ["M9", 221.000, 327.000],
  ["M9", 221.000, 331.000],
  ["M9", 218.500, 319.000],
  ["M9", 218.500, 323.000],
  ["M9", 218.500, 327.000],
  ["M9", 218.500, 331.000],
]
sources.VSS = [
  ["M9", 26.500, 69.000],
  ["M9", 26.500, 73.000],
  ["M9", 26.500, 77.000],
  ["M9", 26.500, 81.000],
  ["M9", 29.000, 69.000],
  ["M9", 29.000, 73.000],
  ["M9", 29.000, 77.000],
  ["M9", 29.000, 81.000],
  ["M9", 31.500, 69.000],
  ["M9", 31.500, 73.000],
  ["M9", 31.500, 77.000],
  ["M9", 31.500, 81.000],
  ["M9", 26.500, 169.000],
  ["M9", 26.500, 173.000],
  ["M9", 26.500, 177.000],
  ["M9", 26.500, 181.000],
  ["M9", 29.000, 169.000],
  ["M9", 29.000, 173.000],
  ["M9", 29.000, 177.000],
  ["M9", 29.000, 181.000],
  ["M9", 31.500, 169.000],
  ["M9", 31.500, 173.000],
  ["M9", 31.500, 177.000],
  ["M9", 31.500, 181.000],
  ["M9", 26.500, 269.000],
  ["M9", 26.500, 273.000],
  ["M9", 26.500, 277.000],
  ["M9", 26.500, 281.000],
  ["M9", 29.000, 269.000],
  ["M9", 29.000, 273.000],
  ["M9", 29.000, 277.000],
  ["M9", 29.000, 281.000],
  ["M9", 31.500, 269.000],
  ["M9", 31.500, 273.000],
  ["M9", 31.500, 277.000],
  ["M9", 31.500, 281.000],
  ["M9", 76.500, 19.000],
  ["M9", 76.500, 23.000],
  ["M9", 76.500, 27.000],
  ["M9", 76.500, 31.000],
  ["M9", 79.000, 19.000],
  ["M9", 79.000, 23.000],
  ["M9", 79.000, 27.000],
  ["M9", 79.000, 31.000],
  ["M9", 81.500, 19.000],
  ["M9", 81.500, 23.000],
  ["M9", 81.500, 27.000],
  ["M9", 81.500, 31.000],
  ["M9", 76.500, 119.000],
  ["M9", 76.500, 123.000],
  ["M9", 76.500, 127.000],
  ["M9", 76.500, 131.000],
  ["M9", 79.000, 119.000],
  ["M9", 79.000, 123.000],
  ["M9", 79.000, 127.000],
  ["M9", 79.000, 131.000],
  ["M9", 81.500, 119.000],
  ["M9", 81.500, 123.000],
  ["M9", 81.500, 127.000],
  ["M9", 81.500, 131.000],
  ["M9", 76.500, 219.000],
  ["M9", 76.500, 223.000],
  ["M9", 76.500, 227.000],
  ["M9", 76.500, 231.000],
  ["M9", 79.000, 219.000],
  ["M9", 79.000, 223.000],
  ["M9", 79.000, 227.000],
  ["M9", 79.000, 231.000],
  ["M9", 81.500, 219.000],
  ["M9", 81.500, 223.000],
  ["M9", 81.500, 227.000],
  ["M9", 81.500, 231.000],
  ["M9", 76.500, 319.000],
  ["M9", 76.500, 323.000],
  ["M9", 76.500, 327.000],
  ["M9", 76.500, 331.000],
  ["M9", 79.000, 319.000],
  ["M9", 79.000, 323.000],
  ["M9", 79.000, 327.000],
  ["M9", 79.000, 331.000],
  ["M9", 81.500, 319.000],
  ["M9", 81.500, 323.000],
  ["M9", 81.500, 327.000],
  ["M9", 81.500, 331.000],
  ["M9", 126.500, 69.000],
  ["M9", 126.500, 73.000],
  ["M9", 126.500, 77.000],
  ["M9", 126.500, 81.000],
  ["M9", 129.000, 69.000],
  ["M9", 129.000, 73.000],
  ["M9", 129.000, 77.000],
  ["M9", 129.000, 81.000],
  ["M9", 131.500, 69.000],
  ["M9", 131.500, 73.000],
  ["M9", 131.500, 77.000],
  ["M9", 131.500, 81.000],
  ["M9", 126.500, 169.000],
  ["M9", 126.500, 173.000],
  ["M9", 126.500, 177.000],
  ["M9", 126.500, 181.000],
  ["M9", 129.000, 169.000],
  ["M9", 129.000, 173.000],
  ["M9", 129.000, 177.000],
  ["M9", 129.000, 181.000],
  ["M9", 131.500, 169.000],
  ["M9", 131.500, 173.000],
  ["M9", 131.500, 177.000],
  ["M9", 131.500, 181.000],
  ["M9", 126.500, 269.000],
  ["M9", 126.500, 273.000],
  ["M9", 126.500, 277.000],
  ["M9", 126.500, 281.000],
  ["M9", 129.000, 269.000],
  ["M9", 129.000, 273.000],
  ["M9", 129.000, 277.000],
  ["M9", 129.000, 281.000],
  ["M9", 131.500, 269.000],
  ["M9", 131.500, 273.000],
  ["M9", 131.500, 277.000],
  ["M9", 131.500, 281.000],
  ["M9", 176.500, 19.000],
  ["M9", 176.500, 23.000],
  ["M9", 176.500, 27.000],
  ["M9", 176.500, 31.000],
  ["M9", 179.000, 19.000],
  ["M9", 179.000, 23.000],
  ["M9", 179.000, 27.000],
  ["M9", 179.000, 31.000],
  ["M9", 181.500, 19.000],
  ["M9", 181.500, 23.000],
  ["M9", 181.500, 27.000],
  ["M9", 181.500, 31.000],
  ["M9", 176.500, 119.000],
  ["M9", 176.500, 123.000],
  ["M9", 176.500, 127.000],
  ["M9", 176.500, 131.000],
  ["M9", 179.000, 119.000],
  ["M9", 179.000, 123.000],
  ["M9", 179.000, 127.000],
  ["M9", 179.000, 131.000],
  ["M9", 181.500, 119.000],
  ["M9", 181.500, 123.000],
  ["M9", 181.500, 127.000],
  ["M9", 181.500, 131.000],
  ["M9", 176.500, 219.000],
  ["M9", 176.500, 223.000],
  ["M9", 176.500, 227.000],
  ["M9", 176.500, 231.000],
  ["M9", 179.000, 219.000],
  ["M9", 179.000, 223.000],
  ["M9", 179.000, 227.000],
  ["M9", 179.000, 231.000],
  ["M9", 181.500, 219.000],
  ["M9", 181.500, 223.000],
  ["M9", 181.500, 227.000],
  ["M9", 181.500, 231.000],
  ["M9", 176.500, 319.000],
  ["M9", 176.500, 323.000],
  ["M9", 176.500, 327.000],
  ["M9", 176.500, 331.000],
  ["M9", 179.000, 319.000],
  ["M9", 179.000, 323.000],
  ["M9", 179.000, 327.000],
  ["M9", 179.000, 331.000],
  ["M9", 181.500, 319.000],
  ["M9", 181.500, 323.000],
  ["M9", 181.500, 327.000],
  ["M9", 181.500, 331.000],
  ["M9", 226.500, 69.000],
  ["M9", 226.500, 73.000],
  ["M9", 226.500, 77.000],
  ["M9", 226.500, 81.000],
  ["M9", 229.000, 69.000],
  ["M9", 229.000, 73.000],
  ["M9", 229.000, 77.000],
  ["M9", 229.000, 81.000],
  ["M9", 231.500, 69.000],
  ["M9", 231.500, 73.000],
  ["M9", 231.500, 77.000],
  ["M9", 231.500, 81.000],
  ["M9", 226.500, 169.000],
  ["M9", 226.500, 173.000],
  ["M9", 226.500, 177.000],
  ["M9", 226.500, 181.000],
  ["M9", 229.000, 169.000],
  ["M9", 229.000, 173.000],
  ["M9", 229.000, 177.000],
  ["M9", 229.000, 181.000],
  ["M9", 231.500, 169.000],
  ["M9", 231.500, 173.000],
  ["M9", 231.500, 177.000],
  ["M9", 231.500, 181.000],
  ["M9", 226.500, 269.000],
  ["M9", 226.500, 273.000],
  ["M9", 226.500, 277.000],
  ["M9", 226.500, 281.000],
  ["M9", 229.000, 269.000],
  ["M9", 229.000, 273.000],
  ["M9", 229.000, 277.000],
  ["M9", 229.000, 281.000],
  ["M9", 231.500, 269.000],
  ["M9", 231.500, 273.000],
  ["M9", 231.500, 277.000],
  ["M9", 231.500, 281.000],
]
