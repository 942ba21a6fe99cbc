# feed points for sign-off, written by scripts/ir_sources.py from 1_floorplan.def
[power]
sources.VDD = [
  ["M6", 9.500, 1.924],
  ["M6", 9.500, 6.244],
  ["M6", 9.500, 10.564],
  ["M6", 9.500, 14.884],
  ["M6", 9.500, 19.204],
  ["M6", 9.500, 23.524],
  ["M6", 9.500, 27.844],
  ["M6", 9.500, 32.164],
  ["M6", 9.500, 36.484],
  ["M6", 9.500, 40.804],
  ["M6", 9.500, 45.124],
  ["M6", 9.500, 49.444],
  ["M6", 9.500, 53.764],
  ["M6", 9.500, 58.084],
  ["M6", 9.500, 62.404],
  ["M6", 9.500, 66.724],
  ["M6", 9.500, 71.044],
  ["M6", 9.500, 75.364],
  ["M6", 25.500, 1.924],
  ["M6", 25.500, 6.244],
  ["M6", 25.500, 10.564],
  ["M6", 25.500, 14.884],
  ["M6", 25.500, 19.204],
  ["M6", 25.500, 23.524],
  ["M6", 25.500, 27.844],
  ["M6", 25.500, 32.164],
  ["M6", 25.500, 36.484],
  ["M6", 25.500, 40.804],
  ["M6", 25.500, 45.124],
  ["M6", 25.500, 49.444],
  ["M6", 25.500, 53.764],
  ["M6", 25.500, 58.084],
  ["M6", 25.500, 62.404],
  ["M6", 25.500, 66.724],
  ["M6", 25.500, 71.044],
  ["M6", 25.500, 75.364],
  ["M6", 41.500, 1.924],
  ["M6", 41.500, 6.244],
  ["M6", 41.500, 10.564],
  ["M6", 41.500, 14.884],
  ["M6", 41.500, 19.204],
  ["M6", 41.500, 23.524],
  ["M6", 41.500, 27.844],
  ["M6", 41.500, 32.164],
  ["M6", 41.500, 36.484],
  ["M6", 41.500, 40.804],
  ["M6", 41.500, 45.124],
  ["M6", 41.500, 49.444],
  ["M6", 41.500, 53.764],
  ["M6", 41.500, 58.084],
  ["M6", 41.500, 62.404],
  ["M6", 41.500, 66.724],
  ["M6", 41.500, 71.044],
  ["M6", 41.500, 75.364],
  ["M6", 57.500, 1.924],
  ["M6", 57.500, 6.244],
  ["M6", 57.500, 10.564],
  ["M6", 57.500, 14.884],
  ["M6", 57.500, 19.204],
  ["M6", 57.500, 23.524],
  ["M6", 57.500, 27.844],
  ["M6", 57.500, 32.164],
  ["M6", 57.500, 36.484],
  ["M6", 57.500, 40.804],
  ["M6", 57.500, 45.124],
  ["M6", 57.500, 49.444],
  ["M6", 57.500, 53.764],
  ["M6", 57.500, 58.084],
  ["M6", 57.500, 62.404],
  ["M6", 57.500, 66.724],
  ["M6", 57.500, 71.044],
  ["M6", 57.500, 75.364],
  ["M6", 73.500, 1.924],
  ["M6", 73.500, 6.244],
  ["M6", 73.500, 10.564],
  ["M6", 73.500, 14.884],
  ["M6", 73.500, 19.204],
  ["M6", 73.500, 23.524],
  ["M6", 73.500, 27.844],
  ["M6", 73.500, 32.164],
  ["M6", 73.500, 36.484],
  ["M6", 73.500, 40.804],
  ["M6", 73.500, 45.124],
  ["M6", 73.500, 49.444],
  ["M6", 73.500, 53.764],
  ["M6", 73.500, 58.084],
  ["M6", 73.500, 62.404],
  ["M6", 73.500, 66.724],
  ["M6", 73.500, 71.044],
  ["M6", 73.500, 75.364],
]
sources.VSS = [
  ["M6", 13.500, 1.540],
  ["M6", 13.500, 5.860],
  ["M6", 13.500, 10.180],
  ["M6", 13.500, 14.500],
  ["M6", 13.500, 18.820],
  ["M6", 13.500, 23.140],
  ["M6", 13.500, 27.460],
  ["M6", 13.500, 31.780],
  ["M6", 13.500, 36.100],
  ["M6", 13.500, 40.420],
  ["M6", 13.500, 44.740],
  ["M6", 13.500, 49.060],
  ["M6", 13.500, 53.380],
  ["M6", 13.500, 57.700],
  ["M6", 13.500, 62.020],
  ["M6", 13.500, 66.340],
  ["M6", 13.500, 70.660],
  ["M6", 13.500, 74.980],
  ["M6", 29.500, 1.540],
  ["M6", 29.500, 5.860],
  ["M6", 29.500, 10.180],
  ["M6", 29.500, 14.500],
  ["M6", 29.500, 18.820],
  ["M6", 29.500, 23.140],
  ["M6", 29.500, 27.460],
  ["M6", 29.500, 31.780],
  ["M6", 29.500, 36.100],
  ["M6", 29.500, 40.420],
  ["M6", 29.500, 44.740],
  ["M6", 29.500, 49.060],
  ["M6", 29.500, 53.380],
  ["M6", 29.500, 57.700],
  ["M6", 29.500, 62.020],
  ["M6", 29.500, 66.340],
  ["M6", 29.500, 70.660],
  ["M6", 29.500, 74.980],
  ["M6", 45.500, 1.540],
  ["M6", 45.500, 5.860],
  ["M6", 45.500, 10.180],
  ["M6", 45.500, 14.500],
  ["M6", 45.500, 18.820],
  ["M6", 45.500, 23.140],
  ["M6", 45.500, 27.460],
  ["M6", 45.500, 31.780],
  ["M6", 45.500, 36.100],
  ["M6", 45.500, 40.420],
  ["M6", 45.500, 44.740],
  ["M6", 45.500, 49.060],
  ["M6", 45.500, 53.380],
  ["M6", 45.500, 57.700],
  ["M6", 45.500, 62.020],
  ["M6", 45.500, 66.340],
  ["M6", 45.500, 70.660],
  ["M6", 45.500, 74.980],
  ["M6", 61.500, 1.540],
  ["M6", 61.500, 5.860],
  ["M6", 61.500, 10.180],
  ["M6", 61.500, 14.500],
  ["M6", 61.500, 18.820],
  ["M6", 61.500, 23.140],
  ["M6", 61.500, 27.460],
  ["M6", 61.500, 31.780],
  ["M6", 61.500, 36.100],
  ["M6", 61.500, 40.420],
  ["M6", 61.500, 44.740],
  ["M6", 61.500, 49.060],
  ["M6", 61.500, 53.380],
  ["M6", 61.500, 57.700],
  ["M6", 61.500, 62.020],
  ["M6", 61.500, 66.340],
  ["M6", 61.500, 70.660],
  ["M6", 61.500, 74.980],
  ["M6", 77.500, 1.540],
  ["M6", 77.500, 5.860],
  ["M6", 77.500, 10.180],
  ["M6", 77.500, 14.500],
  ["M6", 77.500, 18.820],
  ["M6", 77.500, 23.140],
  ["M6", 77.500, 27.460],
  ["M6", 77.500, 31.780],
  ["M6", 77.500, 36.100],
  ["M6", 77.500, 40.420],
  ["M6", 77.500, 44.740],
  ["M6", 77.500, 49.060],
  ["M6", 77.500, 53.380],
  ["M6", 77.500, 57.700],
  ["M6", 77.500, 62.020],
  ["M6", 77.500, 66.340],
  ["M6", 77.500, 70.660],
  ["M6", 77.500, 74.980],
]
