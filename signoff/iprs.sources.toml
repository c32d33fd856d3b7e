# bump feed points, written by flow/floorplan.tcl
[power.sources]
VDD = [
  ["M7", 103.140, 127.710],
  ["M7", 103.140, 134.190],
  ["M7", 103.140, 140.670],
  ["M7", 103.140, 179.550],
  ["M7", 103.140, 186.030],
  ["M7", 103.140, 224.910],
  ["M7", 103.140, 231.390],
  ["M7", 103.140, 237.870],
  ["M7", 103.140, 30.510],
  ["M7", 103.140, 36.990],
  ["M7", 103.140, 82.350],
  ["M7", 103.140, 88.830],
  ["M7", 109.620, 127.710],
  ["M7", 109.620, 134.190],
  ["M7", 109.620, 140.670],
  ["M7", 109.620, 179.550],
  ["M7", 109.620, 186.030],
  ["M7", 109.620, 224.910],
  ["M7", 109.620, 231.390],
  ["M7", 109.620, 237.870],
  ["M7", 109.620, 30.510],
  ["M7", 109.620, 36.990],
  ["M7", 109.620, 82.350],
  ["M7", 109.620, 88.830],
  ["M7", 12.420, 127.710],
  ["M7", 12.420, 134.190],
  ["M7", 12.420, 140.670],
  ["M7", 12.420, 179.550],
  ["M7", 12.420, 186.030],
  ["M7", 12.420, 224.910],
  ["M7", 12.420, 231.390],
  ["M7", 12.420, 237.870],
  ["M7", 12.420, 30.510],
  ["M7", 12.420, 36.990],
  ["M7", 12.420, 82.350],
  ["M7", 12.420, 88.830],
  ["M7", 129.060, 231.390],
  ["M7", 129.060, 237.870],
  ["M7", 135.540, 231.390],
  ["M7", 135.540, 237.870],
  ["M7", 148.500, 127.710],
  ["M7", 148.500, 134.190],
  ["M7", 148.500, 140.670],
  ["M7", 148.500, 30.510],
  ["M7", 148.500, 36.990],
  ["M7", 148.500, 82.350],
  ["M7", 148.500, 88.830],
  ["M7", 154.980, 127.710],
  ["M7", 154.980, 134.190],
  ["M7", 154.980, 140.670],
  ["M7", 154.980, 179.550],
  ["M7", 154.980, 186.030],
  ["M7", 154.980, 224.910],
  ["M7", 154.980, 231.390],
  ["M7", 154.980, 237.870],
  ["M7", 154.980, 30.510],
  ["M7", 154.980, 36.990],
  ["M7", 154.980, 82.350],
  ["M7", 154.980, 88.830],
  ["M7", 161.460, 127.710],
  ["M7", 161.460, 134.190],
  ["M7", 161.460, 140.670],
  ["M7", 161.460, 179.550],
  ["M7", 161.460, 186.030],
  ["M7", 161.460, 224.910],
  ["M7", 161.460, 231.390],
  ["M7", 161.460, 237.870],
  ["M7", 161.460, 30.510],
  ["M7", 161.460, 36.990],
  ["M7", 161.460, 82.350],
  ["M7", 161.460, 88.830],
  ["M7", 167.940, 179.550],
  ["M7", 167.940, 186.030],
  ["M7", 167.940, 224.910],
  ["M7", 167.940, 231.390],
  ["M7", 167.940, 237.870],
  ["M7", 18.900, 179.550],
  ["M7", 18.900, 186.030],
  ["M7", 18.900, 224.910],
  ["M7", 18.900, 231.390],
  ["M7", 18.900, 237.870],
  ["M7", 200.340, 127.710],
  ["M7", 200.340, 134.190],
  ["M7", 200.340, 140.670],
  ["M7", 200.340, 179.550],
  ["M7", 200.340, 186.030],
  ["M7", 200.340, 231.390],
  ["M7", 200.340, 237.870],
  ["M7", 200.340, 30.510],
  ["M7", 200.340, 36.990],
  ["M7", 200.340, 82.350],
  ["M7", 200.340, 88.830],
  ["M7", 25.380, 179.550],
  ["M7", 25.380, 186.030],
  ["M7", 25.380, 224.910],
  ["M7", 25.380, 231.390],
  ["M7", 25.380, 237.870],
  ["M7", 38.340, 231.390],
  ["M7", 38.340, 237.870],
  ["M7", 44.820, 231.390],
  ["M7", 44.820, 237.870],
  ["M7", 5.940, 127.710],
  ["M7", 5.940, 134.190],
  ["M7", 5.940, 140.670],
  ["M7", 5.940, 30.510],
  ["M7", 5.940, 36.990],
  ["M7", 5.940, 82.350],
  ["M7", 5.940, 88.830],
  ["M7", 51.300, 127.710],
  ["M7", 51.300, 134.190],
  ["M7", 51.300, 140.670],
  ["M7", 51.300, 179.550],
  ["M7", 51.300, 186.030],
  ["M7", 51.300, 231.390],
  ["M7", 51.300, 237.870],
  ["M7", 51.300, 30.510],
  ["M7", 51.300, 36.990],
  ["M7", 51.300, 82.350],
  ["M7", 51.300, 88.830],
  ["M7", 57.780, 127.710],
  ["M7", 57.780, 134.190],
  ["M7", 57.780, 140.670],
  ["M7", 57.780, 179.550],
  ["M7", 57.780, 186.030],
  ["M7", 57.780, 30.510],
  ["M7", 57.780, 36.990],
  ["M7", 57.780, 82.350],
  ["M7", 57.780, 88.830],
  ["M7", 70.740, 179.550],
  ["M7", 70.740, 186.030],
  ["M7", 70.740, 224.910],
  ["M7", 70.740, 231.390],
  ["M7", 70.740, 237.870],
  ["M7", 77.220, 179.550],
  ["M7", 77.220, 186.030],
  ["M7", 77.220, 224.910],
  ["M7", 77.220, 231.390],
  ["M7", 77.220, 237.870],
  ["M7", 96.660, 127.710],
  ["M7", 96.660, 134.190],
  ["M7", 96.660, 140.670],
  ["M7", 96.660, 30.510],
  ["M7", 96.660, 36.990],
  ["M7", 96.660, 82.350],
  ["M7", 96.660, 88.830],
]
VSS = [
  ["M7", 106.380, 202.500],
  ["M7", 106.380, 208.980],
  ["M7", 106.380, 254.340],
  ["M7", 106.380, 260.820],
  ["M7", 112.860, 202.500],
  ["M7", 112.860, 208.980],
  ["M7", 112.860, 254.340],
  ["M7", 112.860, 260.820],
  ["M7", 125.820, 1.620],
  ["M7", 125.820, 105.300],
  ["M7", 125.820, 111.780],
  ["M7", 125.820, 14.580],
  ["M7", 125.820, 157.140],
  ["M7", 125.820, 163.620],
  ["M7", 125.820, 202.500],
  ["M7", 125.820, 208.980],
  ["M7", 125.820, 215.460],
  ["M7", 125.820, 254.340],
  ["M7", 125.820, 260.820],
  ["M7", 125.820, 267.300],
  ["M7", 125.820, 53.460],
  ["M7", 125.820, 59.940],
  ["M7", 125.820, 66.420],
  ["M7", 125.820, 8.100],
  ["M7", 132.300, 1.620],
  ["M7", 132.300, 105.300],
  ["M7", 132.300, 111.780],
  ["M7", 132.300, 14.580],
  ["M7", 132.300, 157.140],
  ["M7", 132.300, 163.620],
  ["M7", 132.300, 202.500],
  ["M7", 132.300, 208.980],
  ["M7", 132.300, 215.460],
  ["M7", 132.300, 254.340],
  ["M7", 132.300, 260.820],
  ["M7", 132.300, 267.300],
  ["M7", 132.300, 53.460],
  ["M7", 132.300, 59.940],
  ["M7", 132.300, 66.420],
  ["M7", 132.300, 8.100],
  ["M7", 138.780, 254.340],
  ["M7", 138.780, 260.820],
  ["M7", 138.780, 267.300],
  ["M7", 15.660, 202.500],
  ["M7", 15.660, 208.980],
  ["M7", 15.660, 254.340],
  ["M7", 15.660, 260.820],
  ["M7", 158.220, 202.500],
  ["M7", 158.220, 208.980],
  ["M7", 158.220, 254.340],
  ["M7", 158.220, 260.820],
  ["M7", 164.700, 202.500],
  ["M7", 164.700, 208.980],
  ["M7", 164.700, 254.340],
  ["M7", 164.700, 260.820],
  ["M7", 177.660, 1.620],
  ["M7", 177.660, 105.300],
  ["M7", 177.660, 111.780],
  ["M7", 177.660, 14.580],
  ["M7", 177.660, 157.140],
  ["M7", 177.660, 163.620],
  ["M7", 177.660, 202.500],
  ["M7", 177.660, 208.980],
  ["M7", 177.660, 215.460],
  ["M7", 177.660, 254.340],
  ["M7", 177.660, 260.820],
  ["M7", 177.660, 267.300],
  ["M7", 177.660, 53.460],
  ["M7", 177.660, 59.940],
  ["M7", 177.660, 66.420],
  ["M7", 177.660, 8.100],
  ["M7", 184.140, 1.620],
  ["M7", 184.140, 105.300],
  ["M7", 184.140, 111.780],
  ["M7", 184.140, 14.580],
  ["M7", 184.140, 157.140],
  ["M7", 184.140, 163.620],
  ["M7", 184.140, 202.500],
  ["M7", 184.140, 208.980],
  ["M7", 184.140, 215.460],
  ["M7", 184.140, 254.340],
  ["M7", 184.140, 260.820],
  ["M7", 184.140, 267.300],
  ["M7", 184.140, 53.460],
  ["M7", 184.140, 59.940],
  ["M7", 184.140, 66.420],
  ["M7", 184.140, 8.100],
  ["M7", 22.140, 1.620],
  ["M7", 22.140, 105.300],
  ["M7", 22.140, 111.780],
  ["M7", 22.140, 14.580],
  ["M7", 22.140, 157.140],
  ["M7", 22.140, 163.620],
  ["M7", 22.140, 202.500],
  ["M7", 22.140, 208.980],
  ["M7", 22.140, 254.340],
  ["M7", 22.140, 260.820],
  ["M7", 22.140, 53.460],
  ["M7", 22.140, 59.940],
  ["M7", 22.140, 66.420],
  ["M7", 22.140, 8.100],
  ["M7", 28.620, 1.620],
  ["M7", 28.620, 105.300],
  ["M7", 28.620, 111.780],
  ["M7", 28.620, 14.580],
  ["M7", 28.620, 157.140],
  ["M7", 28.620, 163.620],
  ["M7", 28.620, 53.460],
  ["M7", 28.620, 59.940],
  ["M7", 28.620, 66.420],
  ["M7", 28.620, 8.100],
  ["M7", 35.100, 1.620],
  ["M7", 35.100, 105.300],
  ["M7", 35.100, 111.780],
  ["M7", 35.100, 14.580],
  ["M7", 35.100, 157.140],
  ["M7", 35.100, 163.620],
  ["M7", 35.100, 53.460],
  ["M7", 35.100, 59.940],
  ["M7", 35.100, 66.420],
  ["M7", 35.100, 8.100],
  ["M7", 41.580, 254.340],
  ["M7", 41.580, 260.820],
  ["M7", 41.580, 267.300],
  ["M7", 48.060, 254.340],
  ["M7", 48.060, 260.820],
  ["M7", 48.060, 267.300],
  ["M7", 67.500, 202.500],
  ["M7", 67.500, 208.980],
  ["M7", 67.500, 254.340],
  ["M7", 67.500, 260.820],
  ["M7", 73.980, 1.620],
  ["M7", 73.980, 105.300],
  ["M7", 73.980, 111.780],
  ["M7", 73.980, 14.580],
  ["M7", 73.980, 157.140],
  ["M7", 73.980, 163.620],
  ["M7", 73.980, 202.500],
  ["M7", 73.980, 208.980],
  ["M7", 73.980, 254.340],
  ["M7", 73.980, 260.820],
  ["M7", 73.980, 53.460],
  ["M7", 73.980, 59.940],
  ["M7", 73.980, 66.420],
  ["M7", 73.980, 8.100],
  ["M7", 80.460, 1.620],
  ["M7", 80.460, 105.300],
  ["M7", 80.460, 111.780],
  ["M7", 80.460, 14.580],
  ["M7", 80.460, 157.140],
  ["M7", 80.460, 163.620],
  ["M7", 80.460, 202.500],
  ["M7", 80.460, 208.980],
  ["M7", 80.460, 254.340],
  ["M7", 80.460, 260.820],
  ["M7", 80.460, 53.460],
  ["M7", 80.460, 59.940],
  ["M7", 80.460, 66.420],
  ["M7", 80.460, 8.100],
  ["M7", 86.940, 1.620],
  ["M7", 86.940, 105.300],
  ["M7", 86.940, 111.780],
  ["M7", 86.940, 14.580],
  ["M7", 86.940, 157.140],
  ["M7", 86.940, 163.620],
  ["M7", 86.940, 53.460],
  ["M7", 86.940, 59.940],
  ["M7", 86.940, 66.420],
  ["M7", 86.940, 8.100],
  ["M7", 99.900, 202.500],
  ["M7", 99.900, 208.980],
  ["M7", 99.900, 254.340],
  ["M7", 99.900, 260.820],
]
