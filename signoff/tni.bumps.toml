# Feed points of the power micro-bumps for the drop analysis.
# Placeholder until the power grid script writes the points on the M9 straps
# under each pad: one point a bump at its centre, on the 40 um VDD and VSS
# checkerboard over the planned 310 x 155 um core.
[power]
sources.VDD = [["M9", 20.0, 20.0], ["M9", 20.0, 100.0], ["M9", 60.0, 60.0], ["M9", 60.0, 140.0], ["M9", 100.0, 20.0], ["M9", 100.0, 100.0], ["M9", 140.0, 60.0], ["M9", 140.0, 140.0], ["M9", 180.0, 20.0], ["M9", 180.0, 100.0], ["M9", 220.0, 60.0], ["M9", 220.0, 140.0], ["M9", 260.0, 20.0], ["M9", 260.0, 100.0], ["M9", 300.0, 60.0], ["M9", 300.0, 140.0]]
sources.VSS = [["M9", 20.0, 60.0], ["M9", 20.0, 140.0], ["M9", 60.0, 20.0], ["M9", 60.0, 100.0], ["M9", 100.0, 60.0], ["M9", 100.0, 140.0], ["M9", 140.0, 20.0], ["M9", 140.0, 100.0], ["M9", 180.0, 60.0], ["M9", 180.0, 140.0], ["M9", 220.0, 20.0], ["M9", 220.0, 100.0], ["M9", 260.0, 60.0], ["M9", 260.0, 140.0], ["M9", 300.0, 20.0], ["M9", 300.0, 100.0]]
