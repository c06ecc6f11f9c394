# VDD and VSS micro-bumps, 40.0 um checkerboard, 16.0 um pads, fed on the M9 straps
[power]
sources.VDD = [
  ["M9", 24.560, 12.000],
  ["M9", 24.560, 16.000],
  ["M9", 24.560, 20.000],
  ["M9", 24.560, 24.000],
  ["M9", 24.560, 28.000],
  ["M9", 18.160, 12.000],
  ["M9", 18.160, 16.000],
  ["M9", 18.160, 20.000],
  ["M9", 18.160, 24.000],
  ["M9", 18.160, 28.000],
  ["M9", 24.560, 92.000],
  ["M9", 24.560, 96.000],
  ["M9", 24.560, 100.000],
  ["M9", 24.560, 104.000],
  ["M9", 24.560, 108.000],
  ["M9", 18.160, 92.000],
  ["M9", 18.160, 96.000],
  ["M9", 18.160, 100.000],
  ["M9", 18.160, 104.000],
  ["M9", 18.160, 108.000],
  ["M9", 62.960, 52.000],
  ["M9", 62.960, 56.000],
  ["M9", 62.960, 60.000],
  ["M9", 62.960, 64.000],
  ["M9", 62.960, 68.000],
  ["M9", 56.560, 52.000],
  ["M9", 56.560, 56.000],
  ["M9", 56.560, 60.000],
  ["M9", 56.560, 64.000],
  ["M9", 56.560, 68.000],
  ["M9", 62.960, 132.000],
  ["M9", 62.960, 136.000],
  ["M9", 62.960, 140.000],
  ["M9", 62.960, 144.000],
  ["M9", 62.960, 148.000],
  ["M9", 56.560, 132.000],
  ["M9", 56.560, 136.000],
  ["M9", 56.560, 140.000],
  ["M9", 56.560, 144.000],
  ["M9", 56.560, 148.000],
  ["M9", 107.760, 12.000],
  ["M9", 107.760, 16.000],
  ["M9", 107.760, 20.000],
  ["M9", 107.760, 24.000],
  ["M9", 107.760, 28.000],
  ["M9", 101.360, 12.000],
  ["M9", 101.360, 16.000],
  ["M9", 101.360, 20.000],
  ["M9", 101.360, 24.000],
  ["M9", 101.360, 28.000],
  ["M9", 94.960, 12.000],
  ["M9", 94.960, 16.000],
  ["M9", 94.960, 20.000],
  ["M9", 94.960, 24.000],
  ["M9", 94.960, 28.000],
  ["M9", 107.760, 92.000],
  ["M9", 107.760, 96.000],
  ["M9", 107.760, 100.000],
  ["M9", 107.760, 104.000],
  ["M9", 107.760, 108.000],
  ["M9", 101.360, 92.000],
  ["M9", 101.360, 96.000],
  ["M9", 101.360, 100.000],
  ["M9", 101.360, 104.000],
  ["M9", 101.360, 108.000],
  ["M9", 94.960, 92.000],
  ["M9", 94.960, 96.000],
  ["M9", 94.960, 100.000],
  ["M9", 94.960, 104.000],
  ["M9", 94.960, 108.000],
  ["M9", 146.160, 52.000],
  ["M9", 146.160, 56.000],
  ["M9", 146.160, 60.000],
  ["M9", 146.160, 64.000],
  ["M9", 146.160, 68.000],
  ["M9", 139.760, 52.000],
  ["M9", 139.760, 56.000],
  ["M9", 139.760, 60.000],
  ["M9", 139.760, 64.000],
  ["M9", 139.760, 68.000],
  ["M9", 133.360, 52.000],
  ["M9", 133.360, 56.000],
  ["M9", 133.360, 60.000],
  ["M9", 133.360, 64.000],
  ["M9", 133.360, 68.000],
  ["M9", 146.160, 132.000],
  ["M9", 146.160, 136.000],
  ["M9", 146.160, 140.000],
  ["M9", 146.160, 144.000],
  ["M9", 146.160, 148.000],
  ["M9", 139.760, 132.000],
  ["M9", 139.760, 136.000],
  ["M9", 139.760, 140.000],
  ["M9", 139.760, 144.000],
  ["M9", 139.760, 148.000],
  ["M9", 133.360, 132.000],
  ["M9", 133.360, 136.000],
  ["M9", 133.360, 140.000],
  ["M9", 133.360, 144.000],
  ["M9", 133.360, 148.000],
  ["M9", 184.560, 12.000],
  ["M9", 184.560, 16.000],
  ["M9", 184.560, 20.000],
  ["M9", 184.560, 24.000],
  ["M9", 184.560, 28.000],
  ["M9", 178.160, 12.000],
  ["M9", 178.160, 16.000],
  ["M9", 178.160, 20.000],
  ["M9", 178.160, 24.000],
  ["M9", 178.160, 28.000],
  ["M9", 184.560, 92.000],
  ["M9", 184.560, 96.000],
  ["M9", 184.560, 100.000],
  ["M9", 184.560, 104.000],
  ["M9", 184.560, 108.000],
  ["M9", 178.160, 92.000],
  ["M9", 178.160, 96.000],
  ["M9", 178.160, 100.000],
  ["M9", 178.160, 104.000],
  ["M9", 178.160, 108.000],
  ["M9", 222.960, 52.000],
  ["M9", 222.960, 56.000],
  ["M9", 222.960, 60.000],
  ["M9", 222.960, 64.000],
  ["M9", 222.960, 68.000],
  ["M9", 216.560, 52.000],
  ["M9", 216.560, 56.000],
  ["M9", 216.560, 60.000],
  ["M9", 216.560, 64.000],
  ["M9", 216.560, 68.000],
  ["M9", 222.960, 132.000],
  ["M9", 222.960, 136.000],
  ["M9", 222.960, 140.000],
  ["M9", 222.960, 144.000],
  ["M9", 222.960, 148.000],
  ["M9", 216.560, 132.000],
  ["M9", 216.560, 136.000],
  ["M9", 216.560, 140.000],
  ["M9", 216.560, 144.000],
  ["M9", 216.560, 148.000],
  ["M9", 267.760, 12.000],
  ["M9", 267.760, 16.000],
  ["M9", 267.760, 20.000],
  ["M9", 267.760, 24.000],
  ["M9", 267.760, 28.000],
  ["M9", 261.360, 12.000],
  ["M9", 261.360, 16.000],
  ["M9", 261.360, 20.000],
  ["M9", 261.360, 24.000],
  ["M9", 261.360, 28.000],
  ["M9", 254.960, 12.000],
  ["M9", 254.960, 16.000],
  ["M9", 254.960, 20.000],
  ["M9", 254.960, 24.000],
  ["M9", 254.960, 28.000],
  ["M9", 267.760, 92.000],
  ["M9", 267.760, 96.000],
  ["M9", 267.760, 100.000],
  ["M9", 267.760, 104.000],
  ["M9", 267.760, 108.000],
  ["M9", 261.360, 92.000],
  ["M9", 261.360, 96.000],
  ["M9", 261.360, 100.000],
  ["M9", 261.360, 104.000],
  ["M9", 261.360, 108.000],
  ["M9", 254.960, 92.000],
  ["M9", 254.960, 96.000],
  ["M9", 254.960, 100.000],
  ["M9", 254.960, 104.000],
  ["M9", 254.960, 108.000],
  ["M9", 306.160, 52.000],
  ["M9", 306.160, 56.000],
  ["M9", 306.160, 60.000],
  ["M9", 306.160, 64.000],
  ["M9", 306.160, 68.000],
  ["M9", 299.760, 52.000],
  ["M9", 299.760, 56.000],
  ["M9", 299.760, 60.000],
  ["M9", 299.760, 64.000],
  ["M9", 299.760, 68.000],
  ["M9", 293.360, 52.000],
  ["M9", 293.360, 56.000],
  ["M9", 293.360, 60.000],
  ["M9", 293.360, 64.000],
  ["M9", 293.360, 68.000],
  ["M9", 306.160, 132.000],
  ["M9", 306.160, 136.000],
  ["M9", 306.160, 140.000],
  ["M9", 306.160, 144.000],
  ["M9", 306.160, 148.000],
  ["M9", 299.760, 132.000],
  ["M9", 299.760, 136.000],
  ["M9", 299.760, 140.000],
  ["M9", 299.760, 144.000],
  ["M9", 299.760, 148.000],
  ["M9", 293.360, 132.000],
  ["M9", 293.360, 136.000],
  ["M9", 293.360, 140.000],
  ["M9", 293.360, 144.000],
  ["M9", 293.360, 148.000],
]
sources.VSS = [
  ["M9", 27.760, 52.000],
  ["M9", 27.760, 56.000],
  ["M9", 27.760, 60.000],
  ["M9", 27.760, 64.000],
  ["M9", 27.760, 68.000],
  ["M9", 21.360, 52.000],
  ["M9", 21.360, 56.000],
  ["M9", 21.360, 60.000],
  ["M9", 21.360, 64.000],
  ["M9", 21.360, 68.000],
  ["M9", 14.960, 52.000],
  ["M9", 14.960, 56.000],
  ["M9", 14.960, 60.000],
  ["M9", 14.960, 64.000],
  ["M9", 14.960, 68.000],
  ["M9", 27.760, 132.000],
  ["M9", 27.760, 136.000],
  ["M9", 27.760, 140.000],
  ["M9", 27.760, 144.000],
  ["M9", 27.760, 148.000],
  ["M9", 21.360, 132.000],
  ["M9", 21.360, 136.000],
  ["M9", 21.360, 140.000],
  ["M9", 21.360, 144.000],
  ["M9", 21.360, 148.000],
  ["M9", 14.960, 132.000],
  ["M9", 14.960, 136.000],
  ["M9", 14.960, 140.000],
  ["M9", 14.960, 144.000],
  ["M9", 14.960, 148.000],
  ["M9", 66.160, 12.000],
  ["M9", 66.160, 16.000],
  ["M9", 66.160, 20.000],
  ["M9", 66.160, 24.000],
  ["M9", 66.160, 28.000],
  ["M9", 59.760, 12.000],
  ["M9", 59.760, 16.000],
  ["M9", 59.760, 20.000],
  ["M9", 59.760, 24.000],
  ["M9", 59.760, 28.000],
  ["M9", 53.360, 12.000],
  ["M9", 53.360, 16.000],
  ["M9", 53.360, 20.000],
  ["M9", 53.360, 24.000],
  ["M9", 53.360, 28.000],
  ["M9", 66.160, 92.000],
  ["M9", 66.160, 96.000],
  ["M9", 66.160, 100.000],
  ["M9", 66.160, 104.000],
  ["M9", 66.160, 108.000],
  ["M9", 59.760, 92.000],
  ["M9", 59.760, 96.000],
  ["M9", 59.760, 100.000],
  ["M9", 59.760, 104.000],
  ["M9", 59.760, 108.000],
  ["M9", 53.360, 92.000],
  ["M9", 53.360, 96.000],
  ["M9", 53.360, 100.000],
  ["M9", 53.360, 104.000],
  ["M9", 53.360, 108.000],
  ["M9", 104.560, 52.000],
  ["M9", 104.560, 56.000],
  ["M9", 104.560, 60.000],
  ["M9", 104.560, 64.000],
  ["M9", 104.560, 68.000],
  ["M9", 98.160, 52.000],
  ["M9", 98.160, 56.000],
  ["M9", 98.160, 60.000],
  ["M9", 98.160, 64.000],
  ["M9", 98.160, 68.000],
  ["M9", 104.560, 132.000],
  ["M9", 104.560, 136.000],
  ["M9", 104.560, 140.000],
  ["M9", 104.560, 144.000],
  ["M9", 104.560, 148.000],
  ["M9", 98.160, 132.000],
  ["M9", 98.160, 136.000],
  ["M9", 98.160, 140.000],
  ["M9", 98.160, 144.000],
  ["M9", 98.160, 148.000],
  ["M9", 142.960, 12.000],
  ["M9", 142.960, 16.000],
  ["M9", 142.960, 20.000],
  ["M9", 142.960, 24.000],
  ["M9", 142.960, 28.000],
  ["M9", 136.560, 12.000],
  ["M9", 136.560, 16.000],
  ["M9", 136.560, 20.000],
  ["M9", 136.560, 24.000],
  ["M9", 136.560, 28.000],
  ["M9", 142.960, 92.000],
  ["M9", 142.960, 96.000],
  ["M9", 142.960, 100.000],
  ["M9", 142.960, 104.000],
  ["M9", 142.960, 108.000],
  ["M9", 136.560, 92.000],
  ["M9", 136.560, 96.000],
  ["M9", 136.560, 100.000],
  ["M9", 136.560, 104.000],
  ["M9", 136.560, 108.000],
  ["M9", 187.760, 52.000],
  ["M9", 187.760, 56.000],
  ["M9", 187.760, 60.000],
  ["M9", 187.760, 64.000],
  ["M9", 187.760, 68.000],
  ["M9", 181.360, 52.000],
  ["M9", 181.360, 56.000],
  ["M9", 181.360, 60.000],
  ["M9", 181.360, 64.000],
  ["M9", 181.360, 68.000],
  ["M9", 174.960, 52.000],
  ["M9", 174.960, 56.000],
  ["M9", 174.960, 60.000],
  ["M9", 174.960, 64.000],
  ["M9", 174.960, 68.000],
  ["M9", 187.760, 132.000],
  ["M9", 187.760, 136.000],
  ["M9", 187.760, 140.000],
  ["M9", 187.760, 144.000],
  ["M9", 187.760, 148.000],
  ["M9", 181.360, 132.000],
  ["M9", 181.360, 136.000],
  ["M9", 181.360, 140.000],
  ["M9", 181.360, 144.000],
  ["M9", 181.360, 148.000],
  ["M9", 174.960, 132.000],
  ["M9", 174.960, 136.000],
  ["M9", 174.960, 140.000],
  ["M9", 174.960, 144.000],
  ["M9", 174.960, 148.000],
  ["M9", 226.160, 12.000],
  ["M9", 226.160, 16.000],
  ["M9", 226.160, 20.000],
  ["M9", 226.160, 24.000],
  ["M9", 226.160, 28.000],
  ["M9", 219.760, 12.000],
  ["M9", 219.760, 16.000],
  ["M9", 219.760, 20.000],
  ["M9", 219.760, 24.000],
  ["M9", 219.760, 28.000],
  ["M9", 213.360, 12.000],
  ["M9", 213.360, 16.000],
  ["M9", 213.360, 20.000],
  ["M9", 213.360, 24.000],
  ["M9", 213.360, 28.000],
  ["M9", 226.160, 92.000],
  ["M9", 226.160, 96.000],
  ["M9", 226.160, 100.000],
  ["M9", 226.160, 104.000],
  ["M9", 226.160, 108.000],
  ["M9", 219.760, 92.000],
  ["M9", 219.760, 96.000],
  ["M9", 219.760, 100.000],
  ["M9", 219.760, 104.000],
  ["M9", 219.760, 108.000],
  ["M9", 213.360, 92.000],
  ["M9", 213.360, 96.000],
  ["M9", 213.360, 100.000],
  ["M9", 213.360, 104.000],
  ["M9", 213.360, 108.000],
  ["M9", 264.560, 52.000],
  ["M9", 264.560, 56.000],
  ["M9", 264.560, 60.000],
  ["M9", 264.560, 64.000],
  ["M9", 264.560, 68.000],
  ["M9", 258.160, 52.000],
  ["M9", 258.160, 56.000],
  ["M9", 258.160, 60.000],
  ["M9", 258.160, 64.000],
  ["M9", 258.160, 68.000],
  ["M9", 264.560, 132.000],
  ["M9", 264.560, 136.000],
  ["M9", 264.560, 140.000],
  ["M9", 264.560, 144.000],
  ["M9", 264.560, 148.000],
  ["M9", 258.160, 132.000],
  ["M9", 258.160, 136.000],
  ["M9", 258.160, 140.000],
  ["M9", 258.160, 144.000],
  ["M9", 258.160, 148.000],
  ["M9", 302.960, 12.000],
  ["M9", 302.960, 16.000],
  ["M9", 302.960, 20.000],
  ["M9", 302.960, 24.000],
  ["M9", 302.960, 28.000],
  ["M9", 296.560, 12.000],
  ["M9", 296.560, 16.000],
  ["M9", 296.560, 20.000],
  ["M9", 296.560, 24.000],
  ["M9", 296.560, 28.000],
  ["M9", 302.960, 92.000],
  ["M9", 302.960, 96.000],
  ["M9", 302.960, 100.000],
  ["M9", 302.960, 104.000],
  ["M9", 302.960, 108.000],
  ["M9", 296.560, 92.000],
  ["M9", 296.560, 96.000],
  ["M9", 296.560, 100.000],
  ["M9", 296.560, 104.000],
  ["M9", 296.560, 108.000],
]
