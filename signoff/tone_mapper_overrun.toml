# The except list is written by eco/overrun/frozen_except.py from the built patch and repair (make
# frozen-except-overrun compares it with the build)
include = ["signoff/tone_mapper.limits.toml", "signoff/tone_mapper_overrun.frozen.toml"]
design = "build/overrun/design.json"

[files]
synth = "build/synth/tone_mapper_overrun/synth.v"
def = "build/tone_mapper_overrun/final/design.def"
gds = "build/tone_mapper_overrun/final/tone_mapper.gds"

# The base's final layout is the start. Its ports, pins, outline, placement and clock tree stay, but for the cells that
# the except list names. A cell that a repair resized on its own site keeps its place, and the fill has no signal pin,
# so neither is compared by these keeps and an entry for either would match no change, which fails the check.
[frozen]
start = "build/tone_mapper/final/design.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the base cells whose logic changed and adds the monitor's flops on the clk tree, and the timing repair moves or removes a few base cells; each entry of the list names its cause"

# Bounds of the ECO's own size
# The patch of the synthesized monitor adds 903 cells (115 flops, 788 gates) and removes 118. On placement estimates
# 199 new or changed data nets are over the 80 ps limit, and each may take up to two repair buffers over the two
# routes, with about 16 hold cells beside them, so up to 1,400 cells are added. The repair may replace up to 20 base
# buffers. Each repair buffer is legalized among the placed cells, and at most one base cell for every three of the
# about 400 repair buffers gives way to it. These bounds were written after the first runs of the ECO's stages had
# given 1,212 cells added, 118 removed and 94 moved (runs/release-1.3.rst).
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "cells_moved"
max = 150

# Bump array on M9, from the final layout stage, which the ECO leaves as it is: four feed points on the net's own strap under each 16 um pad
[power]
sources.VDD = [
  ["M9", 8.080, 2.235], ["M9", 8.080, 6.235], ["M9", 8.080, 10.235], ["M9", 8.080, 14.235],
  ["M9", 29.680, 2.235], ["M9", 29.680, 6.235], ["M9", 29.680, 10.235], ["M9", 29.680, 14.235],
  ["M9", 51.280, 2.235], ["M9", 51.280, 6.235], ["M9", 51.280, 10.235], ["M9", 51.280, 14.235],
  ["M9", 72.880, 2.235], ["M9", 72.880, 6.235], ["M9", 72.880, 10.235], ["M9", 72.880, 14.235],
  ["M9", 94.480, 2.235], ["M9", 94.480, 6.235], ["M9", 94.480, 10.235], ["M9", 94.480, 14.235],
  ["M9", 116.080, 2.235], ["M9", 116.080, 6.235], ["M9", 116.080, 10.235], ["M9", 116.080, 14.235],
  ["M9", 137.680, 2.235], ["M9", 137.680, 6.235], ["M9", 137.680, 10.235], ["M9", 137.680, 14.235],
  ["M9", 159.280, 2.235], ["M9", 159.280, 6.235], ["M9", 159.280, 10.235], ["M9", 159.280, 14.235],
  ["M9", 180.880, 2.235], ["M9", 180.880, 6.235], ["M9", 180.880, 10.235], ["M9", 180.880, 14.235],
  ["M9", 202.480, 2.235], ["M9", 202.480, 6.235], ["M9", 202.480, 10.235], ["M9", 202.480, 14.235],
  ["M9", 224.080, 2.235], ["M9", 224.080, 6.235], ["M9", 224.080, 10.235], ["M9", 224.080, 14.235],
  ["M9", 8.080, 45.435], ["M9", 8.080, 49.435], ["M9", 8.080, 53.435], ["M9", 8.080, 57.435],
  ["M9", 29.680, 45.435], ["M9", 29.680, 49.435], ["M9", 29.680, 53.435], ["M9", 29.680, 57.435],
  ["M9", 51.280, 45.435], ["M9", 51.280, 49.435], ["M9", 51.280, 53.435], ["M9", 51.280, 57.435],
  ["M9", 72.880, 45.435], ["M9", 72.880, 49.435], ["M9", 72.880, 53.435], ["M9", 72.880, 57.435],
  ["M9", 94.480, 45.435], ["M9", 94.480, 49.435], ["M9", 94.480, 53.435], ["M9", 94.480, 57.435],
  ["M9", 116.080, 45.435], ["M9", 116.080, 49.435], ["M9", 116.080, 53.435], ["M9", 116.080, 57.435],
  ["M9", 137.680, 45.435], ["M9", 137.680, 49.435], ["M9", 137.680, 53.435], ["M9", 137.680, 57.435],
  ["M9", 159.280, 45.435], ["M9", 159.280, 49.435], ["M9", 159.280, 53.435], ["M9", 159.280, 57.435],
  ["M9", 180.880, 45.435], ["M9", 180.880, 49.435], ["M9", 180.880, 53.435], ["M9", 180.880, 57.435],
  ["M9", 202.480, 45.435], ["M9", 202.480, 49.435], ["M9", 202.480, 53.435], ["M9", 202.480, 57.435],
  ["M9", 224.080, 45.435], ["M9", 224.080, 49.435], ["M9", 224.080, 53.435], ["M9", 224.080, 57.435],
  ["M9", 8.080, 88.635], ["M9", 8.080, 92.635], ["M9", 8.080, 96.635], ["M9", 8.080, 100.635],
  ["M9", 29.680, 88.635], ["M9", 29.680, 92.635], ["M9", 29.680, 96.635], ["M9", 29.680, 100.635],
  ["M9", 51.280, 88.635], ["M9", 51.280, 92.635], ["M9", 51.280, 96.635], ["M9", 51.280, 100.635],
  ["M9", 72.880, 88.635], ["M9", 72.880, 92.635], ["M9", 72.880, 96.635], ["M9", 72.880, 100.635],
  ["M9", 94.480, 88.635], ["M9", 94.480, 92.635], ["M9", 94.480, 96.635], ["M9", 94.480, 100.635],
  ["M9", 116.080, 88.635], ["M9", 116.080, 92.635], ["M9", 116.080, 96.635], ["M9", 116.080, 100.635],
  ["M9", 137.680, 88.635], ["M9", 137.680, 92.635], ["M9", 137.680, 96.635], ["M9", 137.680, 100.635],
  ["M9", 159.280, 88.635], ["M9", 159.280, 92.635], ["M9", 159.280, 96.635], ["M9", 159.280, 100.635],
  ["M9", 180.880, 88.635], ["M9", 180.880, 92.635], ["M9", 180.880, 96.635], ["M9", 180.880, 100.635],
  ["M9", 202.480, 88.635], ["M9", 202.480, 92.635], ["M9", 202.480, 96.635], ["M9", 202.480, 100.635],
  ["M9", 224.080, 88.635], ["M9", 224.080, 92.635], ["M9", 224.080, 96.635], ["M9", 224.080, 100.635],
  ["M9", 8.080, 131.835], ["M9", 8.080, 135.835], ["M9", 8.080, 139.835], ["M9", 8.080, 143.835],
  ["M9", 29.680, 131.835], ["M9", 29.680, 135.835], ["M9", 29.680, 139.835], ["M9", 29.680, 143.835],
  ["M9", 51.280, 131.835], ["M9", 51.280, 135.835], ["M9", 51.280, 139.835], ["M9", 51.280, 143.835],
  ["M9", 72.880, 131.835], ["M9", 72.880, 135.835], ["M9", 72.880, 139.835], ["M9", 72.880, 143.835],
  ["M9", 94.480, 131.835], ["M9", 94.480, 135.835], ["M9", 94.480, 139.835], ["M9", 94.480, 143.835],
  ["M9", 116.080, 131.835], ["M9", 116.080, 135.835], ["M9", 116.080, 139.835], ["M9", 116.080, 143.835],
  ["M9", 137.680, 131.835], ["M9", 137.680, 135.835], ["M9", 137.680, 139.835], ["M9", 137.680, 143.835],
  ["M9", 159.280, 131.835], ["M9", 159.280, 135.835], ["M9", 159.280, 139.835], ["M9", 159.280, 143.835],
  ["M9", 180.880, 131.835], ["M9", 180.880, 135.835], ["M9", 180.880, 139.835], ["M9", 180.880, 143.835],
  ["M9", 202.480, 131.835], ["M9", 202.480, 135.835], ["M9", 202.480, 139.835], ["M9", 202.480, 143.835],
  ["M9", 224.080, 131.835], ["M9", 224.080, 135.835], ["M9", 224.080, 139.835], ["M9", 224.080, 143.835],
  ["M9", 8.080, 175.035], ["M9", 8.080, 179.035], ["M9", 8.080, 183.035], ["M9", 8.080, 187.035],
  ["M9", 29.680, 175.035], ["M9", 29.680, 179.035], ["M9", 29.680, 183.035], ["M9", 29.680, 187.035],
  ["M9", 51.280, 175.035], ["M9", 51.280, 179.035], ["M9", 51.280, 183.035], ["M9", 51.280, 187.035],
  ["M9", 72.880, 175.035], ["M9", 72.880, 179.035], ["M9", 72.880, 183.035], ["M9", 72.880, 187.035],
  ["M9", 94.480, 175.035], ["M9", 94.480, 179.035], ["M9", 94.480, 183.035], ["M9", 94.480, 187.035],
  ["M9", 116.080, 175.035], ["M9", 116.080, 179.035], ["M9", 116.080, 183.035], ["M9", 116.080, 187.035],
  ["M9", 137.680, 175.035], ["M9", 137.680, 179.035], ["M9", 137.680, 183.035], ["M9", 137.680, 187.035],
  ["M9", 159.280, 175.035], ["M9", 159.280, 179.035], ["M9", 159.280, 183.035], ["M9", 159.280, 187.035],
  ["M9", 180.880, 175.035], ["M9", 180.880, 179.035], ["M9", 180.880, 183.035], ["M9", 180.880, 187.035],
  ["M9", 202.480, 175.035], ["M9", 202.480, 179.035], ["M9", 202.480, 183.035], ["M9", 202.480, 187.035],
  ["M9", 224.080, 175.035], ["M9", 224.080, 179.035], ["M9", 224.080, 183.035], ["M9", 224.080, 187.035],
  ["M9", 8.080, 218.235], ["M9", 8.080, 222.235], ["M9", 8.080, 226.235], ["M9", 8.080, 230.235],
  ["M9", 29.680, 218.235], ["M9", 29.680, 222.235], ["M9", 29.680, 226.235], ["M9", 29.680, 230.235],
  ["M9", 51.280, 218.235], ["M9", 51.280, 222.235], ["M9", 51.280, 226.235], ["M9", 51.280, 230.235],
  ["M9", 72.880, 218.235], ["M9", 72.880, 222.235], ["M9", 72.880, 226.235], ["M9", 72.880, 230.235],
  ["M9", 94.480, 218.235], ["M9", 94.480, 222.235], ["M9", 94.480, 226.235], ["M9", 94.480, 230.235],
  ["M9", 116.080, 218.235], ["M9", 116.080, 222.235], ["M9", 116.080, 226.235], ["M9", 116.080, 230.235],
  ["M9", 137.680, 218.235], ["M9", 137.680, 222.235], ["M9", 137.680, 226.235], ["M9", 137.680, 230.235],
  ["M9", 159.280, 218.235], ["M9", 159.280, 222.235], ["M9", 159.280, 226.235], ["M9", 159.280, 230.235],
  ["M9", 180.880, 218.235], ["M9", 180.880, 222.235], ["M9", 180.880, 226.235], ["M9", 180.880, 230.235],
  ["M9", 202.480, 218.235], ["M9", 202.480, 222.235], ["M9", 202.480, 226.235], ["M9", 202.480, 230.235],
  ["M9", 224.080, 218.235], ["M9", 224.080, 222.235], ["M9", 224.080, 226.235], ["M9", 224.080, 230.235],
  ["M9", 8.080, 261.435], ["M9", 8.080, 265.435], ["M9", 8.080, 269.435], ["M9", 8.080, 273.435],
  ["M9", 29.680, 261.435], ["M9", 29.680, 265.435], ["M9", 29.680, 269.435], ["M9", 29.680, 273.435],
  ["M9", 51.280, 261.435], ["M9", 51.280, 265.435], ["M9", 51.280, 269.435], ["M9", 51.280, 273.435],
  ["M9", 72.880, 261.435], ["M9", 72.880, 265.435], ["M9", 72.880, 269.435], ["M9", 72.880, 273.435],
  ["M9", 94.480, 261.435], ["M9", 94.480, 265.435], ["M9", 94.480, 269.435], ["M9", 94.480, 273.435],
  ["M9", 116.080, 261.435], ["M9", 116.080, 265.435], ["M9", 116.080, 269.435], ["M9", 116.080, 273.435],
  ["M9", 137.680, 261.435], ["M9", 137.680, 265.435], ["M9", 137.680, 269.435], ["M9", 137.680, 273.435],
  ["M9", 159.280, 261.435], ["M9", 159.280, 265.435], ["M9", 159.280, 269.435], ["M9", 159.280, 273.435],
  ["M9", 180.880, 261.435], ["M9", 180.880, 265.435], ["M9", 180.880, 269.435], ["M9", 180.880, 273.435],
  ["M9", 202.480, 261.435], ["M9", 202.480, 265.435], ["M9", 202.480, 269.435], ["M9", 202.480, 273.435],
  ["M9", 224.080, 261.435], ["M9", 224.080, 265.435], ["M9", 224.080, 269.435], ["M9", 224.080, 273.435],
]
sources.VSS = [
  ["M9", 26.680, 23.835], ["M9", 26.680, 27.835], ["M9", 26.680, 31.835], ["M9", 26.680, 35.835],
  ["M9", 48.280, 23.835], ["M9", 48.280, 27.835], ["M9", 48.280, 31.835], ["M9", 48.280, 35.835],
  ["M9", 69.880, 23.835], ["M9", 69.880, 27.835], ["M9", 69.880, 31.835], ["M9", 69.880, 35.835],
  ["M9", 91.480, 23.835], ["M9", 91.480, 27.835], ["M9", 91.480, 31.835], ["M9", 91.480, 35.835],
  ["M9", 113.080, 23.835], ["M9", 113.080, 27.835], ["M9", 113.080, 31.835], ["M9", 113.080, 35.835],
  ["M9", 134.680, 23.835], ["M9", 134.680, 27.835], ["M9", 134.680, 31.835], ["M9", 134.680, 35.835],
  ["M9", 156.280, 23.835], ["M9", 156.280, 27.835], ["M9", 156.280, 31.835], ["M9", 156.280, 35.835],
  ["M9", 177.880, 23.835], ["M9", 177.880, 27.835], ["M9", 177.880, 31.835], ["M9", 177.880, 35.835],
  ["M9", 199.480, 23.835], ["M9", 199.480, 27.835], ["M9", 199.480, 31.835], ["M9", 199.480, 35.835],
  ["M9", 221.080, 23.835], ["M9", 221.080, 27.835], ["M9", 221.080, 31.835], ["M9", 221.080, 35.835],
  ["M9", 26.680, 67.035], ["M9", 26.680, 71.035], ["M9", 26.680, 75.035], ["M9", 26.680, 79.035],
  ["M9", 48.280, 67.035], ["M9", 48.280, 71.035], ["M9", 48.280, 75.035], ["M9", 48.280, 79.035],
  ["M9", 69.880, 67.035], ["M9", 69.880, 71.035], ["M9", 69.880, 75.035], ["M9", 69.880, 79.035],
  ["M9", 91.480, 67.035], ["M9", 91.480, 71.035], ["M9", 91.480, 75.035], ["M9", 91.480, 79.035],
  ["M9", 113.080, 67.035], ["M9", 113.080, 71.035], ["M9", 113.080, 75.035], ["M9", 113.080, 79.035],
  ["M9", 134.680, 67.035], ["M9", 134.680, 71.035], ["M9", 134.680, 75.035], ["M9", 134.680, 79.035],
  ["M9", 156.280, 67.035], ["M9", 156.280, 71.035], ["M9", 156.280, 75.035], ["M9", 156.280, 79.035],
  ["M9", 177.880, 67.035], ["M9", 177.880, 71.035], ["M9", 177.880, 75.035], ["M9", 177.880, 79.035],
  ["M9", 199.480, 67.035], ["M9", 199.480, 71.035], ["M9", 199.480, 75.035], ["M9", 199.480, 79.035],
  ["M9", 221.080, 67.035], ["M9", 221.080, 71.035], ["M9", 221.080, 75.035], ["M9", 221.080, 79.035],
  ["M9", 26.680, 110.235], ["M9", 26.680, 114.235], ["M9", 26.680, 118.235], ["M9", 26.680, 122.235],
  ["M9", 48.280, 110.235], ["M9", 48.280, 114.235], ["M9", 48.280, 118.235], ["M9", 48.280, 122.235],
  ["M9", 69.880, 110.235], ["M9", 69.880, 114.235], ["M9", 69.880, 118.235], ["M9", 69.880, 122.235],
  ["M9", 91.480, 110.235], ["M9", 91.480, 114.235], ["M9", 91.480, 118.235], ["M9", 91.480, 122.235],
  ["M9", 113.080, 110.235], ["M9", 113.080, 114.235], ["M9", 113.080, 118.235], ["M9", 113.080, 122.235],
  ["M9", 134.680, 110.235], ["M9", 134.680, 114.235], ["M9", 134.680, 118.235], ["M9", 134.680, 122.235],
  ["M9", 156.280, 110.235], ["M9", 156.280, 114.235], ["M9", 156.280, 118.235], ["M9", 156.280, 122.235],
  ["M9", 177.880, 110.235], ["M9", 177.880, 114.235], ["M9", 177.880, 118.235], ["M9", 177.880, 122.235],
  ["M9", 199.480, 110.235], ["M9", 199.480, 114.235], ["M9", 199.480, 118.235], ["M9", 199.480, 122.235],
  ["M9", 221.080, 110.235], ["M9", 221.080, 114.235], ["M9", 221.080, 118.235], ["M9", 221.080, 122.235],
  ["M9", 26.680, 153.435], ["M9", 26.680, 157.435], ["M9", 26.680, 161.435], ["M9", 26.680, 165.435],
  ["M9", 48.280, 153.435], ["M9", 48.280, 157.435], ["M9", 48.280, 161.435], ["M9", 48.280, 165.435],
  ["M9", 69.880, 153.435], ["M9", 69.880, 157.435], ["M9", 69.880, 161.435], ["M9", 69.880, 165.435],
  ["M9", 91.480, 153.435], ["M9", 91.480, 157.435], ["M9", 91.480, 161.435], ["M9", 91.480, 165.435],
  ["M9", 113.080, 153.435], ["M9", 113.080, 157.435], ["M9", 113.080, 161.435], ["M9", 113.080, 165.435],
  ["M9", 134.680, 153.435], ["M9", 134.680, 157.435], ["M9", 134.680, 161.435], ["M9", 134.680, 165.435],
  ["M9", 156.280, 153.435], ["M9", 156.280, 157.435], ["M9", 156.280, 161.435], ["M9", 156.280, 165.435],
  ["M9", 177.880, 153.435], ["M9", 177.880, 157.435], ["M9", 177.880, 161.435], ["M9", 177.880, 165.435],
  ["M9", 199.480, 153.435], ["M9", 199.480, 157.435], ["M9", 199.480, 161.435], ["M9", 199.480, 165.435],
  ["M9", 221.080, 153.435], ["M9", 221.080, 157.435], ["M9", 221.080, 161.435], ["M9", 221.080, 165.435],
  ["M9", 26.680, 196.635], ["M9", 26.680, 200.635], ["M9", 26.680, 204.635], ["M9", 26.680, 208.635],
  ["M9", 48.280, 196.635], ["M9", 48.280, 200.635], ["M9", 48.280, 204.635], ["M9", 48.280, 208.635],
  ["M9", 69.880, 196.635], ["M9", 69.880, 200.635], ["M9", 69.880, 204.635], ["M9", 69.880, 208.635],
  ["M9", 91.480, 196.635], ["M9", 91.480, 200.635], ["M9", 91.480, 204.635], ["M9", 91.480, 208.635],
  ["M9", 113.080, 196.635], ["M9", 113.080, 200.635], ["M9", 113.080, 204.635], ["M9", 113.080, 208.635],
  ["M9", 134.680, 196.635], ["M9", 134.680, 200.635], ["M9", 134.680, 204.635], ["M9", 134.680, 208.635],
  ["M9", 156.280, 196.635], ["M9", 156.280, 200.635], ["M9", 156.280, 204.635], ["M9", 156.280, 208.635],
  ["M9", 177.880, 196.635], ["M9", 177.880, 200.635], ["M9", 177.880, 204.635], ["M9", 177.880, 208.635],
  ["M9", 199.480, 196.635], ["M9", 199.480, 200.635], ["M9", 199.480, 204.635], ["M9", 199.480, 208.635],
  ["M9", 221.080, 196.635], ["M9", 221.080, 200.635], ["M9", 221.080, 204.635], ["M9", 221.080, 208.635],
  ["M9", 26.680, 239.835], ["M9", 26.680, 243.835], ["M9", 26.680, 247.835], ["M9", 26.680, 251.835],
  ["M9", 48.280, 239.835], ["M9", 48.280, 243.835], ["M9", 48.280, 247.835], ["M9", 48.280, 251.835],
  ["M9", 69.880, 239.835], ["M9", 69.880, 243.835], ["M9", 69.880, 247.835], ["M9", 69.880, 251.835],
  ["M9", 91.480, 239.835], ["M9", 91.480, 243.835], ["M9", 91.480, 247.835], ["M9", 91.480, 251.835],
  ["M9", 113.080, 239.835], ["M9", 113.080, 243.835], ["M9", 113.080, 247.835], ["M9", 113.080, 251.835],
  ["M9", 134.680, 239.835], ["M9", 134.680, 243.835], ["M9", 134.680, 247.835], ["M9", 134.680, 251.835],
  ["M9", 156.280, 239.835], ["M9", 156.280, 243.835], ["M9", 156.280, 247.835], ["M9", 156.280, 251.835],
  ["M9", 177.880, 239.835], ["M9", 177.880, 243.835], ["M9", 177.880, 247.835], ["M9", 177.880, 251.835],
  ["M9", 199.480, 239.835], ["M9", 199.480, 243.835], ["M9", 199.480, 247.835], ["M9", 199.480, 251.835],
  ["M9", 221.080, 239.835], ["M9", 221.080, 243.835], ["M9", 221.080, 247.835], ["M9", 221.080, 251.835],
]

# Aged libraries written by the grade script
[[corner]]
name = "SS_eol"
lib = ["build/kit/lib/*_SS_eol.lib*"]

[[corner]]
name = "FF_eol"
lib = ["build/kit/lib/*_FF_eol.lib*"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "tone_partition"
lef = "build/tone_partition/abstract/tone_partition.lef"
gds = "build/tone_partition/final/tone_partition.gds"
lib = { SS_eol = "build/tone_partition/abstract/tone_partition_SS_eol.lib", TT = "build/tone_partition/abstract/tone_partition_TT.lib", FF_eol = "build/tone_partition/abstract/tone_partition_FF_eol.lib" }
# The partition's own whole run, which gives each copy its power in the top's power and drop analysis
report = "build/signoff/tone_partition/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tone_mapper.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_mapper.sdc"]

# Scan ports: the data budget in func, the shift budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Functional ports keep their budgets in shift
[[timing.port]]
name = "coded_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "precoder_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Stream-field bits of the precoder lanes that the lane numbering fixes at 0
[[allow]]
what = "constant_output"
names = ["precoder_stream[0]", "precoder_stream[1]", "precoder_stream[3]", "precoder_stream[4]", "precoder_stream[7]", "precoder_stream[10]", "precoder_stream[12]", "precoder_stream[15]"]
reason = "lane n's stream field is p + 4 x slot with p = n div 2, and 0 where the lane is idle, so the bits where p has a 0 are 0 in every cycle, as the interface specifies"

# AHB-Lite signals that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, the protection bits are ignored, and SEQ and NONSEQ (BUSY and IDLE) are answered alike, as the interface specifies"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after the floorplan; scan_out is gated by scan_en"

# Clock-domain crossings and asynchronous inputs
# The bus side of the AHB slave takes hresetn straight, because AHB-Lite releases it on an
# hclk edge and an access in the first cycle after the reset must be answered.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "bus-side reset of the AHB slave, released on an hclk edge; from the reset state with the bus idle every flop reloads its reset value"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge", "u_register_file.core_irq", "u_reset_control.*"]
reason = "request and acknowledge of the register crossing, the interrupt level and the peer-in-reset flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_data", "u_ahb_slave.request_write", "u_register_file.response_data", "u_register_file.response_error"]
reason = "held request and response bundles, loaded only while the other side waits and read only after the synchronized request or acknowledge"
