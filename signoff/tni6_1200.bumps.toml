# VDD and VSS micro-bumps, 40.0 um checkerboard of 9 x 4 centred on the die, 16.0 um pads, fed on the M9 straps
[power]
sources.VDD = [
  ["M9", 18.160, 19.750],
  ["M9", 18.160, 23.750],
  ["M9", 18.160, 27.750],
  ["M9", 18.160, 31.750],
  ["M9", 18.160, 35.750],
  ["M9", 11.760, 19.750],
  ["M9", 11.760, 23.750],
  ["M9", 11.760, 27.750],
  ["M9", 11.760, 31.750],
  ["M9", 11.760, 35.750],
  ["M9", 5.360, 19.750],
  ["M9", 5.360, 23.750],
  ["M9", 5.360, 27.750],
  ["M9", 5.360, 31.750],
  ["M9", 5.360, 35.750],
  ["M9", 18.160, 99.750],
  ["M9", 18.160, 103.750],
  ["M9", 18.160, 107.750],
  ["M9", 18.160, 111.750],
  ["M9", 18.160, 115.750],
  ["M9", 11.760, 99.750],
  ["M9", 11.760, 103.750],
  ["M9", 11.760, 107.750],
  ["M9", 11.760, 111.750],
  ["M9", 11.760, 115.750],
  ["M9", 5.360, 99.750],
  ["M9", 5.360, 103.750],
  ["M9", 5.360, 107.750],
  ["M9", 5.360, 111.750],
  ["M9", 5.360, 115.750],
  ["M9", 56.560, 59.750],
  ["M9", 56.560, 63.750],
  ["M9", 56.560, 67.750],
  ["M9", 56.560, 71.750],
  ["M9", 56.560, 75.750],
  ["M9", 50.160, 59.750],
  ["M9", 50.160, 63.750],
  ["M9", 50.160, 67.750],
  ["M9", 50.160, 71.750],
  ["M9", 50.160, 75.750],
  ["M9", 56.560, 139.750],
  ["M9", 56.560, 143.750],
  ["M9", 56.560, 147.750],
  ["M9", 56.560, 151.750],
  ["M9", 56.560, 155.750],
  ["M9", 50.160, 139.750],
  ["M9", 50.160, 143.750],
  ["M9", 50.160, 147.750],
  ["M9", 50.160, 151.750],
  ["M9", 50.160, 155.750],
  ["M9", 94.960, 19.750],
  ["M9", 94.960, 23.750],
  ["M9", 94.960, 27.750],
  ["M9", 94.960, 31.750],
  ["M9", 94.960, 35.750],
  ["M9", 88.560, 19.750],
  ["M9", 88.560, 23.750],
  ["M9", 88.560, 27.750],
  ["M9", 88.560, 31.750],
  ["M9", 88.560, 35.750],
  ["M9", 94.960, 99.750],
  ["M9", 94.960, 103.750],
  ["M9", 94.960, 107.750],
  ["M9", 94.960, 111.750],
  ["M9", 94.960, 115.750],
  ["M9", 88.560, 99.750],
  ["M9", 88.560, 103.750],
  ["M9", 88.560, 107.750],
  ["M9", 88.560, 111.750],
  ["M9", 88.560, 115.750],
  ["M9", 139.760, 59.750],
  ["M9", 139.760, 63.750],
  ["M9", 139.760, 67.750],
  ["M9", 139.760, 71.750],
  ["M9", 139.760, 75.750],
  ["M9", 133.360, 59.750],
  ["M9", 133.360, 63.750],
  ["M9", 133.360, 67.750],
  ["M9", 133.360, 71.750],
  ["M9", 133.360, 75.750],
  ["M9", 126.960, 59.750],
  ["M9", 126.960, 63.750],
  ["M9", 126.960, 67.750],
  ["M9", 126.960, 71.750],
  ["M9", 126.960, 75.750],
  ["M9", 139.760, 139.750],
  ["M9", 139.760, 143.750],
  ["M9", 139.760, 147.750],
  ["M9", 139.760, 151.750],
  ["M9", 139.760, 155.750],
  ["M9", 133.360, 139.750],
  ["M9", 133.360, 143.750],
  ["M9", 133.360, 147.750],
  ["M9", 133.360, 151.750],
  ["M9", 133.360, 155.750],
  ["M9", 126.960, 139.750],
  ["M9", 126.960, 143.750],
  ["M9", 126.960, 147.750],
  ["M9", 126.960, 151.750],
  ["M9", 126.960, 155.750],
  ["M9", 178.160, 19.750],
  ["M9", 178.160, 23.750],
  ["M9", 178.160, 27.750],
  ["M9", 178.160, 31.750],
  ["M9", 178.160, 35.750],
  ["M9", 171.760, 19.750],
  ["M9", 171.760, 23.750],
  ["M9", 171.760, 27.750],
  ["M9", 171.760, 31.750],
  ["M9", 171.760, 35.750],
  ["M9", 165.360, 19.750],
  ["M9", 165.360, 23.750],
  ["M9", 165.360, 27.750],
  ["M9", 165.360, 31.750],
  ["M9", 165.360, 35.750],
  ["M9", 178.160, 99.750],
  ["M9", 178.160, 103.750],
  ["M9", 178.160, 107.750],
  ["M9", 178.160, 111.750],
  ["M9", 178.160, 115.750],
  ["M9", 171.760, 99.750],
  ["M9", 171.760, 103.750],
  ["M9", 171.760, 107.750],
  ["M9", 171.760, 111.750],
  ["M9", 171.760, 115.750],
  ["M9", 165.360, 99.750],
  ["M9", 165.360, 103.750],
  ["M9", 165.360, 107.750],
  ["M9", 165.360, 111.750],
  ["M9", 165.360, 115.750],
  ["M9", 216.560, 59.750],
  ["M9", 216.560, 63.750],
  ["M9", 216.560, 67.750],
  ["M9", 216.560, 71.750],
  ["M9", 216.560, 75.750],
  ["M9", 210.160, 59.750],
  ["M9", 210.160, 63.750],
  ["M9", 210.160, 67.750],
  ["M9", 210.160, 71.750],
  ["M9", 210.160, 75.750],
  ["M9", 216.560, 139.750],
  ["M9", 216.560, 143.750],
  ["M9", 216.560, 147.750],
  ["M9", 216.560, 151.750],
  ["M9", 216.560, 155.750],
  ["M9", 210.160, 139.750],
  ["M9", 210.160, 143.750],
  ["M9", 210.160, 147.750],
  ["M9", 210.160, 151.750],
  ["M9", 210.160, 155.750],
  ["M9", 254.960, 19.750],
  ["M9", 254.960, 23.750],
  ["M9", 254.960, 27.750],
  ["M9", 254.960, 31.750],
  ["M9", 254.960, 35.750],
  ["M9", 248.560, 19.750],
  ["M9", 248.560, 23.750],
  ["M9", 248.560, 27.750],
  ["M9", 248.560, 31.750],
  ["M9", 248.560, 35.750],
  ["M9", 254.960, 99.750],
  ["M9", 254.960, 103.750],
  ["M9", 254.960, 107.750],
  ["M9", 254.960, 111.750],
  ["M9", 254.960, 115.750],
  ["M9", 248.560, 99.750],
  ["M9", 248.560, 103.750],
  ["M9", 248.560, 107.750],
  ["M9", 248.560, 111.750],
  ["M9", 248.560, 115.750],
  ["M9", 299.760, 59.750],
  ["M9", 299.760, 63.750],
  ["M9", 299.760, 67.750],
  ["M9", 299.760, 71.750],
  ["M9", 299.760, 75.750],
  ["M9", 293.360, 59.750],
  ["M9", 293.360, 63.750],
  ["M9", 293.360, 67.750],
  ["M9", 293.360, 71.750],
  ["M9", 293.360, 75.750],
  ["M9", 286.960, 59.750],
  ["M9", 286.960, 63.750],
  ["M9", 286.960, 67.750],
  ["M9", 286.960, 71.750],
  ["M9", 286.960, 75.750],
  ["M9", 299.760, 139.750],
  ["M9", 299.760, 143.750],
  ["M9", 299.760, 147.750],
  ["M9", 299.760, 151.750],
  ["M9", 299.760, 155.750],
  ["M9", 293.360, 139.750],
  ["M9", 293.360, 143.750],
  ["M9", 293.360, 147.750],
  ["M9", 293.360, 151.750],
  ["M9", 293.360, 155.750],
  ["M9", 286.960, 139.750],
  ["M9", 286.960, 143.750],
  ["M9", 286.960, 147.750],
  ["M9", 286.960, 151.750],
  ["M9", 286.960, 155.750],
  ["M9", 338.160, 19.750],
  ["M9", 338.160, 23.750],
  ["M9", 338.160, 27.750],
  ["M9", 338.160, 31.750],
  ["M9", 338.160, 35.750],
  ["M9", 331.760, 19.750],
  ["M9", 331.760, 23.750],
  ["M9", 331.760, 27.750],
  ["M9", 331.760, 31.750],
  ["M9", 331.760, 35.750],
  ["M9", 325.360, 19.750],
  ["M9", 325.360, 23.750],
  ["M9", 325.360, 27.750],
  ["M9", 325.360, 31.750],
  ["M9", 325.360, 35.750],
  ["M9", 338.160, 99.750],
  ["M9", 338.160, 103.750],
  ["M9", 338.160, 107.750],
  ["M9", 338.160, 111.750],
  ["M9", 338.160, 115.750],
  ["M9", 331.760, 99.750],
  ["M9", 331.760, 103.750],
  ["M9", 331.760, 107.750],
  ["M9", 331.760, 111.750],
  ["M9", 331.760, 115.750],
  ["M9", 325.360, 99.750],
  ["M9", 325.360, 103.750],
  ["M9", 325.360, 107.750],
  ["M9", 325.360, 111.750],
  ["M9", 325.360, 115.750],
]
sources.VSS = [
  ["M9", 14.960, 59.750],
  ["M9", 14.960, 63.750],
  ["M9", 14.960, 67.750],
  ["M9", 14.960, 71.750],
  ["M9", 14.960, 75.750],
  ["M9", 8.560, 59.750],
  ["M9", 8.560, 63.750],
  ["M9", 8.560, 67.750],
  ["M9", 8.560, 71.750],
  ["M9", 8.560, 75.750],
  ["M9", 14.960, 139.750],
  ["M9", 14.960, 143.750],
  ["M9", 14.960, 147.750],
  ["M9", 14.960, 151.750],
  ["M9", 14.960, 155.750],
  ["M9", 8.560, 139.750],
  ["M9", 8.560, 143.750],
  ["M9", 8.560, 147.750],
  ["M9", 8.560, 151.750],
  ["M9", 8.560, 155.750],
  ["M9", 59.760, 19.750],
  ["M9", 59.760, 23.750],
  ["M9", 59.760, 27.750],
  ["M9", 59.760, 31.750],
  ["M9", 59.760, 35.750],
  ["M9", 53.360, 19.750],
  ["M9", 53.360, 23.750],
  ["M9", 53.360, 27.750],
  ["M9", 53.360, 31.750],
  ["M9", 53.360, 35.750],
  ["M9", 46.960, 19.750],
  ["M9", 46.960, 23.750],
  ["M9", 46.960, 27.750],
  ["M9", 46.960, 31.750],
  ["M9", 46.960, 35.750],
  ["M9", 59.760, 99.750],
  ["M9", 59.760, 103.750],
  ["M9", 59.760, 107.750],
  ["M9", 59.760, 111.750],
  ["M9", 59.760, 115.750],
  ["M9", 53.360, 99.750],
  ["M9", 53.360, 103.750],
  ["M9", 53.360, 107.750],
  ["M9", 53.360, 111.750],
  ["M9", 53.360, 115.750],
  ["M9", 46.960, 99.750],
  ["M9", 46.960, 103.750],
  ["M9", 46.960, 107.750],
  ["M9", 46.960, 111.750],
  ["M9", 46.960, 115.750],
  ["M9", 98.160, 59.750],
  ["M9", 98.160, 63.750],
  ["M9", 98.160, 67.750],
  ["M9", 98.160, 71.750],
  ["M9", 98.160, 75.750],
  ["M9", 91.760, 59.750],
  ["M9", 91.760, 63.750],
  ["M9", 91.760, 67.750],
  ["M9", 91.760, 71.750],
  ["M9", 91.760, 75.750],
  ["M9", 85.360, 59.750],
  ["M9", 85.360, 63.750],
  ["M9", 85.360, 67.750],
  ["M9", 85.360, 71.750],
  ["M9", 85.360, 75.750],
  ["M9", 98.160, 139.750],
  ["M9", 98.160, 143.750],
  ["M9", 98.160, 147.750],
  ["M9", 98.160, 151.750],
  ["M9", 98.160, 155.750],
  ["M9", 91.760, 139.750],
  ["M9", 91.760, 143.750],
  ["M9", 91.760, 147.750],
  ["M9", 91.760, 151.750],
  ["M9", 91.760, 155.750],
  ["M9", 85.360, 139.750],
  ["M9", 85.360, 143.750],
  ["M9", 85.360, 147.750],
  ["M9", 85.360, 151.750],
  ["M9", 85.360, 155.750],
  ["M9", 136.560, 19.750],
  ["M9", 136.560, 23.750],
  ["M9", 136.560, 27.750],
  ["M9", 136.560, 31.750],
  ["M9", 136.560, 35.750],
  ["M9", 130.160, 19.750],
  ["M9", 130.160, 23.750],
  ["M9", 130.160, 27.750],
  ["M9", 130.160, 31.750],
  ["M9", 130.160, 35.750],
  ["M9", 136.560, 99.750],
  ["M9", 136.560, 103.750],
  ["M9", 136.560, 107.750],
  ["M9", 136.560, 111.750],
  ["M9", 136.560, 115.750],
  ["M9", 130.160, 99.750],
  ["M9", 130.160, 103.750],
  ["M9", 130.160, 107.750],
  ["M9", 130.160, 111.750],
  ["M9", 130.160, 115.750],
  ["M9", 174.960, 59.750],
  ["M9", 174.960, 63.750],
  ["M9", 174.960, 67.750],
  ["M9", 174.960, 71.750],
  ["M9", 174.960, 75.750],
  ["M9", 168.560, 59.750],
  ["M9", 168.560, 63.750],
  ["M9", 168.560, 67.750],
  ["M9", 168.560, 71.750],
  ["M9", 168.560, 75.750],
  ["M9", 174.960, 139.750],
  ["M9", 174.960, 143.750],
  ["M9", 174.960, 147.750],
  ["M9", 174.960, 151.750],
  ["M9", 174.960, 155.750],
  ["M9", 168.560, 139.750],
  ["M9", 168.560, 143.750],
  ["M9", 168.560, 147.750],
  ["M9", 168.560, 151.750],
  ["M9", 168.560, 155.750],
  ["M9", 219.760, 19.750],
  ["M9", 219.760, 23.750],
  ["M9", 219.760, 27.750],
  ["M9", 219.760, 31.750],
  ["M9", 219.760, 35.750],
  ["M9", 213.360, 19.750],
  ["M9", 213.360, 23.750],
  ["M9", 213.360, 27.750],
  ["M9", 213.360, 31.750],
  ["M9", 213.360, 35.750],
  ["M9", 206.960, 19.750],
  ["M9", 206.960, 23.750],
  ["M9", 206.960, 27.750],
  ["M9", 206.960, 31.750],
  ["M9", 206.960, 35.750],
  ["M9", 219.760, 99.750],
  ["M9", 219.760, 103.750],
  ["M9", 219.760, 107.750],
  ["M9", 219.760, 111.750],
  ["M9", 219.760, 115.750],
  ["M9", 213.360, 99.750],
  ["M9", 213.360, 103.750],
  ["M9", 213.360, 107.750],
  ["M9", 213.360, 111.750],
  ["M9", 213.360, 115.750],
  ["M9", 206.960, 99.750],
  ["M9", 206.960, 103.750],
  ["M9", 206.960, 107.750],
  ["M9", 206.960, 111.750],
  ["M9", 206.960, 115.750],
  ["M9", 258.160, 59.750],
  ["M9", 258.160, 63.750],
  ["M9", 258.160, 67.750],
  ["M9", 258.160, 71.750],
  ["M9", 258.160, 75.750],
  ["M9", 251.760, 59.750],
  ["M9", 251.760, 63.750],
  ["M9", 251.760, 67.750],
  ["M9", 251.760, 71.750],
  ["M9", 251.760, 75.750],
  ["M9", 245.360, 59.750],
  ["M9", 245.360, 63.750],
  ["M9", 245.360, 67.750],
  ["M9", 245.360, 71.750],
  ["M9", 245.360, 75.750],
  ["M9", 258.160, 139.750],
  ["M9", 258.160, 143.750],
  ["M9", 258.160, 147.750],
  ["M9", 258.160, 151.750],
  ["M9", 258.160, 155.750],
  ["M9", 251.760, 139.750],
  ["M9", 251.760, 143.750],
  ["M9", 251.760, 147.750],
  ["M9", 251.760, 151.750],
  ["M9", 251.760, 155.750],
  ["M9", 245.360, 139.750],
  ["M9", 245.360, 143.750],
  ["M9", 245.360, 147.750],
  ["M9", 245.360, 151.750],
  ["M9", 245.360, 155.750],
  ["M9", 296.560, 19.750],
  ["M9", 296.560, 23.750],
  ["M9", 296.560, 27.750],
  ["M9", 296.560, 31.750],
  ["M9", 296.560, 35.750],
  ["M9", 290.160, 19.750],
  ["M9", 290.160, 23.750],
  ["M9", 290.160, 27.750],
  ["M9", 290.160, 31.750],
  ["M9", 290.160, 35.750],
  ["M9", 296.560, 99.750],
  ["M9", 296.560, 103.750],
  ["M9", 296.560, 107.750],
  ["M9", 296.560, 111.750],
  ["M9", 296.560, 115.750],
  ["M9", 290.160, 99.750],
  ["M9", 290.160, 103.750],
  ["M9", 290.160, 107.750],
  ["M9", 290.160, 111.750],
  ["M9", 290.160, 115.750],
  ["M9", 334.960, 59.750],
  ["M9", 334.960, 63.750],
  ["M9", 334.960, 67.750],
  ["M9", 334.960, 71.750],
  ["M9", 334.960, 75.750],
  ["M9", 328.560, 59.750],
  ["M9", 328.560, 63.750],
  ["M9", 328.560, 67.750],
  ["M9", 328.560, 71.750],
  ["M9", 328.560, 75.750],
  ["M9", 334.960, 139.750],
  ["M9", 334.960, 143.750],
  ["M9", 334.960, 147.750],
  ["M9", 334.960, 151.750],
  ["M9", 334.960, 155.750],
  ["M9", 328.560, 139.750],
  ["M9", 328.560, 143.750],
  ["M9", 328.560, 147.750],
  ["M9", 328.560, 151.750],
  ["M9", 328.560, 155.750],
]
