# bump feed points, written by flow/floorplan.tcl
[power.sources]
VDD = [
  ["M7", 18.900, 26.080],
  ["M7", 25.380, 26.080],
  ["M7", 31.860, 26.080],
  ["M7", 70.740, 26.080],
  ["M7", 77.220, 26.080],
  ["M7", 83.700, 26.080],
  ["M7", 122.580, 26.080],
  ["M7", 129.060, 26.080],
  ["M7", 174.420, 26.080],
  ["M7", 180.900, 26.080],
  ["M7", 18.900, 76.080],
  ["M7", 25.380, 76.080],
  ["M7", 31.860, 76.080],
  ["M7", 70.740, 76.080],
  ["M7", 77.220, 76.080],
  ["M7", 83.700, 76.080],
  ["M7", 122.580, 76.080],
  ["M7", 129.060, 76.080],
  ["M7", 174.420, 76.080],
  ["M7", 180.900, 76.080],
  ["M7", 18.900, 126.080],
  ["M7", 25.380, 126.080],
  ["M7", 31.860, 126.080],
  ["M7", 70.740, 126.080],
  ["M7", 77.220, 126.080],
  ["M7", 83.700, 126.080],
  ["M7", 122.580, 126.080],
  ["M7", 129.060, 126.080],
  ["M7", 174.420, 126.080],
  ["M7", 180.900, 126.080],
  ["M7", 18.900, 176.080],
  ["M7", 25.380, 176.080],
  ["M7", 31.860, 176.080],
  ["M7", 70.740, 176.080],
  ["M7", 77.220, 176.080],
  ["M7", 83.700, 176.080],
  ["M7", 122.580, 176.080],
  ["M7", 129.060, 176.080],
  ["M7", 174.420, 176.080],
  ["M7", 180.900, 176.080],
  ["M7", 18.900, 226.080],
  ["M7", 25.380, 226.080],
  ["M7", 31.860, 226.080],
  ["M7", 70.740, 226.080],
  ["M7", 77.220, 226.080],
  ["M7", 83.700, 226.080],
  ["M7", 122.580, 226.080],
  ["M7", 129.060, 226.080],
  ["M7", 174.420, 226.080],
  ["M7", 180.900, 226.080],
]
VSS = [
  ["M7", 48.060, 51.080],
  ["M7", 54.540, 51.080],
  ["M7", 93.420, 51.080],
  ["M7", 99.900, 51.080],
  ["M7", 106.380, 51.080],
  ["M7", 145.260, 51.080],
  ["M7", 151.740, 51.080],
  ["M7", 158.220, 51.080],
  ["M7", 48.060, 101.080],
  ["M7", 54.540, 101.080],
  ["M7", 93.420, 101.080],
  ["M7", 99.900, 101.080],
  ["M7", 106.380, 101.080],
  ["M7", 145.260, 101.080],
  ["M7", 151.740, 101.080],
  ["M7", 158.220, 101.080],
  ["M7", 48.060, 151.080],
  ["M7", 54.540, 151.080],
  ["M7", 93.420, 151.080],
  ["M7", 99.900, 151.080],
  ["M7", 106.380, 151.080],
  ["M7", 145.260, 151.080],
  ["M7", 151.740, 151.080],
  ["M7", 158.220, 151.080],
  ["M7", 48.060, 201.080],
  ["M7", 54.540, 201.080],
  ["M7", 93.420, 201.080],
  ["M7", 99.900, 201.080],
  ["M7", 106.380, 201.080],
  ["M7", 145.260, 201.080],
  ["M7", 151.740, 201.080],
  ["M7", 158.220, 201.080],
  ["M7", 48.060, 251.080],
  ["M7", 54.540, 251.080],
  ["M7", 93.420, 251.080],
  ["M7", 99.900, 251.080],
  ["M7", 106.380, 251.080],
  ["M7", 145.260, 251.080],
  ["M7", 151.740, 251.080],
  ["M7", 158.220, 251.080],
]
