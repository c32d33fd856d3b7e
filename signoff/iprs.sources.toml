# bump feed points, written by flow/floorplan.tcl
[power.sources]
VDD = [
  ["M7", 12.420, 232.740],
  ["M7", 18.900, 232.740],
  ["M7", 25.380, 232.740],
  ["M7", 103.140, 232.740],
  ["M7", 109.620, 232.740],
  ["M7", 12.420, 183.780],
  ["M7", 18.900, 183.780],
  ["M7", 25.380, 183.780],
  ["M7", 103.140, 183.780],
  ["M7", 109.620, 183.780],
  ["M7", 70.740, 232.740],
  ["M7", 77.220, 232.740],
  ["M7", 154.980, 232.740],
  ["M7", 161.460, 232.740],
  ["M7", 167.940, 232.740],
  ["M7", 70.740, 183.780],
  ["M7", 77.220, 183.780],
  ["M7", 154.980, 183.780],
  ["M7", 161.460, 183.780],
  ["M7", 167.940, 183.780],
  ["M7", 5.940, 34.480],
  ["M7", 12.420, 34.480],
  ["M7", 51.300, 34.480],
  ["M7", 57.780, 34.480],
  ["M7", 96.660, 34.480],
  ["M7", 103.140, 34.480],
  ["M7", 109.620, 34.480],
  ["M7", 148.500, 34.480],
  ["M7", 154.980, 34.480],
  ["M7", 161.460, 34.480],
  ["M7", 200.340, 34.480],
  ["M7", 5.940, 84.480],
  ["M7", 12.420, 84.480],
  ["M7", 51.300, 84.480],
  ["M7", 57.780, 84.480],
  ["M7", 96.660, 84.480],
  ["M7", 103.140, 84.480],
  ["M7", 109.620, 84.480],
  ["M7", 148.500, 84.480],
  ["M7", 154.980, 84.480],
  ["M7", 161.460, 84.480],
  ["M7", 200.340, 84.480],
  ["M7", 5.940, 134.480],
  ["M7", 12.420, 134.480],
  ["M7", 51.300, 134.480],
  ["M7", 57.780, 134.480],
  ["M7", 96.660, 134.480],
  ["M7", 103.140, 134.480],
  ["M7", 109.620, 134.480],
  ["M7", 148.500, 134.480],
  ["M7", 154.980, 134.480],
  ["M7", 161.460, 134.480],
  ["M7", 200.340, 134.480],
  ["M7", 51.300, 184.480],
  ["M7", 57.780, 184.480],
  ["M7", 200.340, 184.480],
  ["M7", 51.300, 234.480],
  ["M7", 57.780, 234.480],
  ["M7", 200.340, 234.480],
]
VSS = [
  ["M7", 15.660, 256.140],
  ["M7", 22.140, 256.140],
  ["M7", 99.900, 256.140],
  ["M7", 106.380, 256.140],
  ["M7", 112.860, 256.140],
  ["M7", 15.660, 207.180],
  ["M7", 22.140, 207.180],
  ["M7", 99.900, 207.180],
  ["M7", 106.380, 207.180],
  ["M7", 112.860, 207.180],
  ["M7", 67.500, 256.140],
  ["M7", 73.980, 256.140],
  ["M7", 80.460, 256.140],
  ["M7", 158.220, 256.140],
  ["M7", 164.700, 256.140],
  ["M7", 67.500, 207.180],
  ["M7", 73.980, 207.180],
  ["M7", 80.460, 207.180],
  ["M7", 158.220, 207.180],
  ["M7", 164.700, 207.180],
  ["M7", 22.140, 9.480],
  ["M7", 28.620, 9.480],
  ["M7", 35.100, 9.480],
  ["M7", 73.980, 9.480],
  ["M7", 80.460, 9.480],
  ["M7", 86.940, 9.480],
  ["M7", 125.820, 9.480],
  ["M7", 132.300, 9.480],
  ["M7", 177.660, 9.480],
  ["M7", 184.140, 9.480],
  ["M7", 22.140, 59.480],
  ["M7", 28.620, 59.480],
  ["M7", 35.100, 59.480],
  ["M7", 73.980, 59.480],
  ["M7", 80.460, 59.480],
  ["M7", 86.940, 59.480],
  ["M7", 125.820, 59.480],
  ["M7", 132.300, 59.480],
  ["M7", 177.660, 59.480],
  ["M7", 184.140, 59.480],
  ["M7", 22.140, 109.480],
  ["M7", 28.620, 109.480],
  ["M7", 35.100, 109.480],
  ["M7", 73.980, 109.480],
  ["M7", 80.460, 109.480],
  ["M7", 86.940, 109.480],
  ["M7", 125.820, 109.480],
  ["M7", 132.300, 109.480],
  ["M7", 177.660, 109.480],
  ["M7", 184.140, 109.480],
  ["M7", 22.140, 159.480],
  ["M7", 28.620, 159.480],
  ["M7", 35.100, 159.480],
  ["M7", 73.980, 159.480],
  ["M7", 80.460, 159.480],
  ["M7", 86.940, 159.480],
  ["M7", 125.820, 159.480],
  ["M7", 132.300, 159.480],
  ["M7", 177.660, 159.480],
  ["M7", 184.140, 159.480],
  ["M7", 125.820, 209.480],
  ["M7", 132.300, 209.480],
  ["M7", 177.660, 209.480],
  ["M7", 184.140, 209.480],
  ["M7", 125.820, 259.480],
  ["M7", 132.300, 259.480],
  ["M7", 177.660, 259.480],
  ["M7", 184.140, 259.480],
]
