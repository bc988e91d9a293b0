include = "signoff/tone_mapper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tone_mapper/synth.v"
def = "build/tone_mapper/final/design.def"
gds = "build/tone_mapper/final/tone_mapper.gds"

# Bump array on M9, from the final layout stage: four feed points on the net's own strap under each 16 um pad
[power]
sources.VDD = [
  ["M9", 8.080, 6.285], ["M9", 8.080, 10.285], ["M9", 8.080, 14.285], ["M9", 8.080, 18.285],
  ["M9", 29.680, 6.285], ["M9", 29.680, 10.285], ["M9", 29.680, 14.285], ["M9", 29.680, 18.285],
  ["M9", 51.280, 6.285], ["M9", 51.280, 10.285], ["M9", 51.280, 14.285], ["M9", 51.280, 18.285],
  ["M9", 72.880, 6.285], ["M9", 72.880, 10.285], ["M9", 72.880, 14.285], ["M9", 72.880, 18.285],
  ["M9", 94.480, 6.285], ["M9", 94.480, 10.285], ["M9", 94.480, 14.285], ["M9", 94.480, 18.285],
  ["M9", 116.080, 6.285], ["M9", 116.080, 10.285], ["M9", 116.080, 14.285], ["M9", 116.080, 18.285],
  ["M9", 137.680, 6.285], ["M9", 137.680, 10.285], ["M9", 137.680, 14.285], ["M9", 137.680, 18.285],
  ["M9", 159.280, 6.285], ["M9", 159.280, 10.285], ["M9", 159.280, 14.285], ["M9", 159.280, 18.285],
  ["M9", 180.880, 6.285], ["M9", 180.880, 10.285], ["M9", 180.880, 14.285], ["M9", 180.880, 18.285],
  ["M9", 202.480, 6.285], ["M9", 202.480, 10.285], ["M9", 202.480, 14.285], ["M9", 202.480, 18.285],
  ["M9", 224.080, 6.285], ["M9", 224.080, 10.285], ["M9", 224.080, 14.285], ["M9", 224.080, 18.285],
  ["M9", 8.080, 49.485], ["M9", 8.080, 53.485], ["M9", 8.080, 57.485], ["M9", 8.080, 61.485],
  ["M9", 29.680, 49.485], ["M9", 29.680, 53.485], ["M9", 29.680, 57.485], ["M9", 29.680, 61.485],
  ["M9", 51.280, 49.485], ["M9", 51.280, 53.485], ["M9", 51.280, 57.485], ["M9", 51.280, 61.485],
  ["M9", 72.880, 49.485], ["M9", 72.880, 53.485], ["M9", 72.880, 57.485], ["M9", 72.880, 61.485],
  ["M9", 94.480, 49.485], ["M9", 94.480, 53.485], ["M9", 94.480, 57.485], ["M9", 94.480, 61.485],
  ["M9", 116.080, 49.485], ["M9", 116.080, 53.485], ["M9", 116.080, 57.485], ["M9", 116.080, 61.485],
  ["M9", 137.680, 49.485], ["M9", 137.680, 53.485], ["M9", 137.680, 57.485], ["M9", 137.680, 61.485],
  ["M9", 159.280, 49.485], ["M9", 159.280, 53.485], ["M9", 159.280, 57.485], ["M9", 159.280, 61.485],
  ["M9", 180.880, 49.485], ["M9", 180.880, 53.485], ["M9", 180.880, 57.485], ["M9", 180.880, 61.485],
  ["M9", 202.480, 49.485], ["M9", 202.480, 53.485], ["M9", 202.480, 57.485], ["M9", 202.480, 61.485],
  ["M9", 224.080, 49.485], ["M9", 224.080, 53.485], ["M9", 224.080, 57.485], ["M9", 224.080, 61.485],
  ["M9", 8.080, 92.685], ["M9", 8.080, 96.685], ["M9", 8.080, 100.685], ["M9", 8.080, 104.685],
  ["M9", 29.680, 92.685], ["M9", 29.680, 96.685], ["M9", 29.680, 100.685], ["M9", 29.680, 104.685],
  ["M9", 51.280, 92.685], ["M9", 51.280, 96.685], ["M9", 51.280, 100.685], ["M9", 51.280, 104.685],
  ["M9", 72.880, 92.685], ["M9", 72.880, 96.685], ["M9", 72.880, 100.685], ["M9", 72.880, 104.685],
  ["M9", 94.480, 92.685], ["M9", 94.480, 96.685], ["M9", 94.480, 100.685], ["M9", 94.480, 104.685],
  ["M9", 116.080, 92.685], ["M9", 116.080, 96.685], ["M9", 116.080, 100.685], ["M9", 116.080, 104.685],
  ["M9", 137.680, 92.685], ["M9", 137.680, 96.685], ["M9", 137.680, 100.685], ["M9", 137.680, 104.685],
  ["M9", 159.280, 92.685], ["M9", 159.280, 96.685], ["M9", 159.280, 100.685], ["M9", 159.280, 104.685],
  ["M9", 180.880, 92.685], ["M9", 180.880, 96.685], ["M9", 180.880, 100.685], ["M9", 180.880, 104.685],
  ["M9", 202.480, 92.685], ["M9", 202.480, 96.685], ["M9", 202.480, 100.685], ["M9", 202.480, 104.685],
  ["M9", 224.080, 92.685], ["M9", 224.080, 96.685], ["M9", 224.080, 100.685], ["M9", 224.080, 104.685],
  ["M9", 8.080, 135.885], ["M9", 8.080, 139.885], ["M9", 8.080, 143.885], ["M9", 8.080, 147.885],
  ["M9", 29.680, 135.885], ["M9", 29.680, 139.885], ["M9", 29.680, 143.885], ["M9", 29.680, 147.885],
  ["M9", 51.280, 135.885], ["M9", 51.280, 139.885], ["M9", 51.280, 143.885], ["M9", 51.280, 147.885],
  ["M9", 72.880, 135.885], ["M9", 72.880, 139.885], ["M9", 72.880, 143.885], ["M9", 72.880, 147.885],
  ["M9", 94.480, 135.885], ["M9", 94.480, 139.885], ["M9", 94.480, 143.885], ["M9", 94.480, 147.885],
  ["M9", 116.080, 135.885], ["M9", 116.080, 139.885], ["M9", 116.080, 143.885], ["M9", 116.080, 147.885],
  ["M9", 137.680, 135.885], ["M9", 137.680, 139.885], ["M9", 137.680, 143.885], ["M9", 137.680, 147.885],
  ["M9", 159.280, 135.885], ["M9", 159.280, 139.885], ["M9", 159.280, 143.885], ["M9", 159.280, 147.885],
  ["M9", 180.880, 135.885], ["M9", 180.880, 139.885], ["M9", 180.880, 143.885], ["M9", 180.880, 147.885],
  ["M9", 202.480, 135.885], ["M9", 202.480, 139.885], ["M9", 202.480, 143.885], ["M9", 202.480, 147.885],
  ["M9", 224.080, 135.885], ["M9", 224.080, 139.885], ["M9", 224.080, 143.885], ["M9", 224.080, 147.885],
  ["M9", 8.080, 179.085], ["M9", 8.080, 183.085], ["M9", 8.080, 187.085], ["M9", 8.080, 191.085],
  ["M9", 29.680, 179.085], ["M9", 29.680, 183.085], ["M9", 29.680, 187.085], ["M9", 29.680, 191.085],
  ["M9", 51.280, 179.085], ["M9", 51.280, 183.085], ["M9", 51.280, 187.085], ["M9", 51.280, 191.085],
  ["M9", 72.880, 179.085], ["M9", 72.880, 183.085], ["M9", 72.880, 187.085], ["M9", 72.880, 191.085],
  ["M9", 94.480, 179.085], ["M9", 94.480, 183.085], ["M9", 94.480, 187.085], ["M9", 94.480, 191.085],
  ["M9", 116.080, 179.085], ["M9", 116.080, 183.085], ["M9", 116.080, 187.085], ["M9", 116.080, 191.085],
  ["M9", 137.680, 179.085], ["M9", 137.680, 183.085], ["M9", 137.680, 187.085], ["M9", 137.680, 191.085],
  ["M9", 159.280, 179.085], ["M9", 159.280, 183.085], ["M9", 159.280, 187.085], ["M9", 159.280, 191.085],
  ["M9", 180.880, 179.085], ["M9", 180.880, 183.085], ["M9", 180.880, 187.085], ["M9", 180.880, 191.085],
  ["M9", 202.480, 179.085], ["M9", 202.480, 183.085], ["M9", 202.480, 187.085], ["M9", 202.480, 191.085],
  ["M9", 224.080, 179.085], ["M9", 224.080, 183.085], ["M9", 224.080, 187.085], ["M9", 224.080, 191.085],
  ["M9", 8.080, 222.285], ["M9", 8.080, 226.285], ["M9", 8.080, 230.285], ["M9", 8.080, 234.285],
  ["M9", 29.680, 222.285], ["M9", 29.680, 226.285], ["M9", 29.680, 230.285], ["M9", 29.680, 234.285],
  ["M9", 51.280, 222.285], ["M9", 51.280, 226.285], ["M9", 51.280, 230.285], ["M9", 51.280, 234.285],
  ["M9", 72.880, 222.285], ["M9", 72.880, 226.285], ["M9", 72.880, 230.285], ["M9", 72.880, 234.285],
  ["M9", 94.480, 222.285], ["M9", 94.480, 226.285], ["M9", 94.480, 230.285], ["M9", 94.480, 234.285],
  ["M9", 116.080, 222.285], ["M9", 116.080, 226.285], ["M9", 116.080, 230.285], ["M9", 116.080, 234.285],
  ["M9", 137.680, 222.285], ["M9", 137.680, 226.285], ["M9", 137.680, 230.285], ["M9", 137.680, 234.285],
  ["M9", 159.280, 222.285], ["M9", 159.280, 226.285], ["M9", 159.280, 230.285], ["M9", 159.280, 234.285],
  ["M9", 180.880, 222.285], ["M9", 180.880, 226.285], ["M9", 180.880, 230.285], ["M9", 180.880, 234.285],
  ["M9", 202.480, 222.285], ["M9", 202.480, 226.285], ["M9", 202.480, 230.285], ["M9", 202.480, 234.285],
  ["M9", 224.080, 222.285], ["M9", 224.080, 226.285], ["M9", 224.080, 230.285], ["M9", 224.080, 234.285],
  ["M9", 8.080, 265.485], ["M9", 8.080, 269.485], ["M9", 8.080, 273.485], ["M9", 8.080, 277.485],
  ["M9", 29.680, 265.485], ["M9", 29.680, 269.485], ["M9", 29.680, 273.485], ["M9", 29.680, 277.485],
  ["M9", 51.280, 265.485], ["M9", 51.280, 269.485], ["M9", 51.280, 273.485], ["M9", 51.280, 277.485],
  ["M9", 72.880, 265.485], ["M9", 72.880, 269.485], ["M9", 72.880, 273.485], ["M9", 72.880, 277.485],
  ["M9", 94.480, 265.485], ["M9", 94.480, 269.485], ["M9", 94.480, 273.485], ["M9", 94.480, 277.485],
  ["M9", 116.080, 265.485], ["M9", 116.080, 269.485], ["M9", 116.080, 273.485], ["M9", 116.080, 277.485],
  ["M9", 137.680, 265.485], ["M9", 137.680, 269.485], ["M9", 137.680, 273.485], ["M9", 137.680, 277.485],
  ["M9", 159.280, 265.485], ["M9", 159.280, 269.485], ["M9", 159.280, 273.485], ["M9", 159.280, 277.485],
  ["M9", 180.880, 265.485], ["M9", 180.880, 269.485], ["M9", 180.880, 273.485], ["M9", 180.880, 277.485],
  ["M9", 202.480, 265.485], ["M9", 202.480, 269.485], ["M9", 202.480, 273.485], ["M9", 202.480, 277.485],
  ["M9", 224.080, 265.485], ["M9", 224.080, 269.485], ["M9", 224.080, 273.485], ["M9", 224.080, 277.485],
]
sources.VSS = [
  ["M9", 26.680, 27.885], ["M9", 26.680, 31.885], ["M9", 26.680, 35.885], ["M9", 26.680, 39.885],
  ["M9", 48.280, 27.885], ["M9", 48.280, 31.885], ["M9", 48.280, 35.885], ["M9", 48.280, 39.885],
  ["M9", 69.880, 27.885], ["M9", 69.880, 31.885], ["M9", 69.880, 35.885], ["M9", 69.880, 39.885],
  ["M9", 91.480, 27.885], ["M9", 91.480, 31.885], ["M9", 91.480, 35.885], ["M9", 91.480, 39.885],
  ["M9", 113.080, 27.885], ["M9", 113.080, 31.885], ["M9", 113.080, 35.885], ["M9", 113.080, 39.885],
  ["M9", 134.680, 27.885], ["M9", 134.680, 31.885], ["M9", 134.680, 35.885], ["M9", 134.680, 39.885],
  ["M9", 156.280, 27.885], ["M9", 156.280, 31.885], ["M9", 156.280, 35.885], ["M9", 156.280, 39.885],
  ["M9", 177.880, 27.885], ["M9", 177.880, 31.885], ["M9", 177.880, 35.885], ["M9", 177.880, 39.885],
  ["M9", 199.480, 27.885], ["M9", 199.480, 31.885], ["M9", 199.480, 35.885], ["M9", 199.480, 39.885],
  ["M9", 221.080, 27.885], ["M9", 221.080, 31.885], ["M9", 221.080, 35.885], ["M9", 221.080, 39.885],
  ["M9", 26.680, 71.085], ["M9", 26.680, 75.085], ["M9", 26.680, 79.085], ["M9", 26.680, 83.085],
  ["M9", 48.280, 71.085], ["M9", 48.280, 75.085], ["M9", 48.280, 79.085], ["M9", 48.280, 83.085],
  ["M9", 69.880, 71.085], ["M9", 69.880, 75.085], ["M9", 69.880, 79.085], ["M9", 69.880, 83.085],
  ["M9", 91.480, 71.085], ["M9", 91.480, 75.085], ["M9", 91.480, 79.085], ["M9", 91.480, 83.085],
  ["M9", 113.080, 71.085], ["M9", 113.080, 75.085], ["M9", 113.080, 79.085], ["M9", 113.080, 83.085],
  ["M9", 134.680, 71.085], ["M9", 134.680, 75.085], ["M9", 134.680, 79.085], ["M9", 134.680, 83.085],
  ["M9", 156.280, 71.085], ["M9", 156.280, 75.085], ["M9", 156.280, 79.085], ["M9", 156.280, 83.085],
  ["M9", 177.880, 71.085], ["M9", 177.880, 75.085], ["M9", 177.880, 79.085], ["M9", 177.880, 83.085],
  ["M9", 199.480, 71.085], ["M9", 199.480, 75.085], ["M9", 199.480, 79.085], ["M9", 199.480, 83.085],
  ["M9", 221.080, 71.085], ["M9", 221.080, 75.085], ["M9", 221.080, 79.085], ["M9", 221.080, 83.085],
  ["M9", 26.680, 114.285], ["M9", 26.680, 118.285], ["M9", 26.680, 122.285], ["M9", 26.680, 126.285],
  ["M9", 48.280, 114.285], ["M9", 48.280, 118.285], ["M9", 48.280, 122.285], ["M9", 48.280, 126.285],
  ["M9", 69.880, 114.285], ["M9", 69.880, 118.285], ["M9", 69.880, 122.285], ["M9", 69.880, 126.285],
  ["M9", 91.480, 114.285], ["M9", 91.480, 118.285], ["M9", 91.480, 122.285], ["M9", 91.480, 126.285],
  ["M9", 113.080, 114.285], ["M9", 113.080, 118.285], ["M9", 113.080, 122.285], ["M9", 113.080, 126.285],
  ["M9", 134.680, 114.285], ["M9", 134.680, 118.285], ["M9", 134.680, 122.285], ["M9", 134.680, 126.285],
  ["M9", 156.280, 114.285], ["M9", 156.280, 118.285], ["M9", 156.280, 122.285], ["M9", 156.280, 126.285],
  ["M9", 177.880, 114.285], ["M9", 177.880, 118.285], ["M9", 177.880, 122.285], ["M9", 177.880, 126.285],
  ["M9", 199.480, 114.285], ["M9", 199.480, 118.285], ["M9", 199.480, 122.285], ["M9", 199.480, 126.285],
  ["M9", 221.080, 114.285], ["M9", 221.080, 118.285], ["M9", 221.080, 122.285], ["M9", 221.080, 126.285],
  ["M9", 26.680, 157.485], ["M9", 26.680, 161.485], ["M9", 26.680, 165.485], ["M9", 26.680, 169.485],
  ["M9", 48.280, 157.485], ["M9", 48.280, 161.485], ["M9", 48.280, 165.485], ["M9", 48.280, 169.485],
  ["M9", 69.880, 157.485], ["M9", 69.880, 161.485], ["M9", 69.880, 165.485], ["M9", 69.880, 169.485],
  ["M9", 91.480, 157.485], ["M9", 91.480, 161.485], ["M9", 91.480, 165.485], ["M9", 91.480, 169.485],
  ["M9", 113.080, 157.485], ["M9", 113.080, 161.485], ["M9", 113.080, 165.485], ["M9", 113.080, 169.485],
  ["M9", 134.680, 157.485], ["M9", 134.680, 161.485], ["M9", 134.680, 165.485], ["M9", 134.680, 169.485],
  ["M9", 156.280, 157.485], ["M9", 156.280, 161.485], ["M9", 156.280, 165.485], ["M9", 156.280, 169.485],
  ["M9", 177.880, 157.485], ["M9", 177.880, 161.485], ["M9", 177.880, 165.485], ["M9", 177.880, 169.485],
  ["M9", 199.480, 157.485], ["M9", 199.480, 161.485], ["M9", 199.480, 165.485], ["M9", 199.480, 169.485],
  ["M9", 221.080, 157.485], ["M9", 221.080, 161.485], ["M9", 221.080, 165.485], ["M9", 221.080, 169.485],
  ["M9", 26.680, 200.685], ["M9", 26.680, 204.685], ["M9", 26.680, 208.685], ["M9", 26.680, 212.685],
  ["M9", 48.280, 200.685], ["M9", 48.280, 204.685], ["M9", 48.280, 208.685], ["M9", 48.280, 212.685],
  ["M9", 69.880, 200.685], ["M9", 69.880, 204.685], ["M9", 69.880, 208.685], ["M9", 69.880, 212.685],
  ["M9", 91.480, 200.685], ["M9", 91.480, 204.685], ["M9", 91.480, 208.685], ["M9", 91.480, 212.685],
  ["M9", 113.080, 200.685], ["M9", 113.080, 204.685], ["M9", 113.080, 208.685], ["M9", 113.080, 212.685],
  ["M9", 134.680, 200.685], ["M9", 134.680, 204.685], ["M9", 134.680, 208.685], ["M9", 134.680, 212.685],
  ["M9", 156.280, 200.685], ["M9", 156.280, 204.685], ["M9", 156.280, 208.685], ["M9", 156.280, 212.685],
  ["M9", 177.880, 200.685], ["M9", 177.880, 204.685], ["M9", 177.880, 208.685], ["M9", 177.880, 212.685],
  ["M9", 199.480, 200.685], ["M9", 199.480, 204.685], ["M9", 199.480, 208.685], ["M9", 199.480, 212.685],
  ["M9", 221.080, 200.685], ["M9", 221.080, 204.685], ["M9", 221.080, 208.685], ["M9", 221.080, 212.685],
  ["M9", 26.680, 243.885], ["M9", 26.680, 247.885], ["M9", 26.680, 251.885], ["M9", 26.680, 255.885],
  ["M9", 48.280, 243.885], ["M9", 48.280, 247.885], ["M9", 48.280, 251.885], ["M9", 48.280, 255.885],
  ["M9", 69.880, 243.885], ["M9", 69.880, 247.885], ["M9", 69.880, 251.885], ["M9", 69.880, 255.885],
  ["M9", 91.480, 243.885], ["M9", 91.480, 247.885], ["M9", 91.480, 251.885], ["M9", 91.480, 255.885],
  ["M9", 113.080, 243.885], ["M9", 113.080, 247.885], ["M9", 113.080, 251.885], ["M9", 113.080, 255.885],
  ["M9", 134.680, 243.885], ["M9", 134.680, 247.885], ["M9", 134.680, 251.885], ["M9", 134.680, 255.885],
  ["M9", 156.280, 243.885], ["M9", 156.280, 247.885], ["M9", 156.280, 251.885], ["M9", 156.280, 255.885],
  ["M9", 177.880, 243.885], ["M9", 177.880, 247.885], ["M9", 177.880, 251.885], ["M9", 177.880, 255.885],
  ["M9", 199.480, 243.885], ["M9", 199.480, 247.885], ["M9", 199.480, 251.885], ["M9", 199.480, 255.885],
  ["M9", 221.080, 243.885], ["M9", 221.080, 247.885], ["M9", 221.080, 251.885], ["M9", 221.080, 255.885],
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
