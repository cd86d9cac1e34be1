include = "signoff/hudson_lsu.limits.toml"
name = "hudson_lsu-$revision"
design = "$source/design.json"

[files]
synth = "build/synth/hudson_lsu/hudson_lsu.v"
def = "$layout/hudson_lsu/final.def"
gds = "$layout/hudson_lsu/hudson_lsu.gds"

[power]
# 16 um bump pads, VDD at (2.78, 12.28) in 50 um steps and VSS moved 25 um in x and y.
# The points tile the M9 straps under each pad. Written by scripts/top_power_sources.py, which --check compares.
sources.VDD = [
  ["M9", 51.48, 155.08], ["M9", 51.48, 156.68], ["M9", 51.48, 158.28], ["M9", 51.48, 159.88], ["M9", 51.48, 161.48], ["M9", 51.48, 163.08], ["M9", 51.48, 164.68], ["M9", 51.48, 166.28], ["M9", 51.48, 167.88], ["M9", 51.48, 169.48],  # pad at (52.78, 162.28)
  ["M9", 51.48, 205.08], ["M9", 51.48, 206.68], ["M9", 51.48, 208.28], ["M9", 51.48, 209.88], ["M9", 51.48, 211.48], ["M9", 51.48, 213.08], ["M9", 51.48, 214.68], ["M9", 51.48, 216.28], ["M9", 51.48, 217.88], ["M9", 51.48, 219.48],  # pad at (52.78, 212.28)
  ["M9", 51.48, 255.08], ["M9", 51.48, 256.68], ["M9", 51.48, 258.28], ["M9", 51.48, 259.88], ["M9", 51.48, 261.48], ["M9", 51.48, 263.08], ["M9", 51.48, 264.68], ["M9", 51.48, 266.28], ["M9", 51.48, 267.88], ["M9", 51.48, 269.48],  # pad at (52.78, 262.28)
  ["M9", 105.48, 155.08], ["M9", 105.48, 156.68], ["M9", 105.48, 158.28], ["M9", 105.48, 159.88], ["M9", 105.48, 161.48], ["M9", 105.48, 163.08], ["M9", 105.48, 164.68], ["M9", 105.48, 166.28], ["M9", 105.48, 167.88], ["M9", 105.48, 169.48],  # pad at (102.78, 162.28)
  ["M9", 105.48, 205.08], ["M9", 105.48, 206.68], ["M9", 105.48, 208.28], ["M9", 105.48, 209.88], ["M9", 105.48, 211.48], ["M9", 105.48, 213.08], ["M9", 105.48, 214.68], ["M9", 105.48, 216.28], ["M9", 105.48, 217.88], ["M9", 105.48, 219.48],  # pad at (102.78, 212.28)
  ["M9", 105.48, 255.08], ["M9", 105.48, 256.68], ["M9", 105.48, 258.28], ["M9", 105.48, 259.88], ["M9", 105.48, 261.48], ["M9", 105.48, 263.08], ["M9", 105.48, 264.68], ["M9", 105.48, 266.28], ["M9", 105.48, 267.88], ["M9", 105.48, 269.48],  # pad at (102.78, 262.28)
  ["M9", 148.68, 5.08], ["M9", 148.68, 6.68], ["M9", 148.68, 8.28], ["M9", 148.68, 9.88], ["M9", 148.68, 11.48], ["M9", 148.68, 13.08], ["M9", 148.68, 14.68], ["M9", 148.68, 16.28], ["M9", 148.68, 17.88], ["M9", 148.68, 19.48], ["M9", 159.48, 5.08], ["M9", 159.48, 6.68], ["M9", 159.48, 8.28], ["M9", 159.48, 9.88], ["M9", 159.48, 11.48], ["M9", 159.48, 13.08], ["M9", 159.48, 14.68], ["M9", 159.48, 16.28], ["M9", 159.48, 17.88], ["M9", 159.48, 19.48],  # pad at (152.78, 12.28)
  ["M9", 148.68, 55.08], ["M9", 148.68, 56.68], ["M9", 148.68, 58.28], ["M9", 148.68, 59.88], ["M9", 148.68, 61.48], ["M9", 148.68, 63.08], ["M9", 148.68, 64.68], ["M9", 148.68, 66.28], ["M9", 148.68, 67.88], ["M9", 148.68, 69.48], ["M9", 159.48, 55.08], ["M9", 159.48, 56.68], ["M9", 159.48, 58.28], ["M9", 159.48, 59.88], ["M9", 159.48, 61.48], ["M9", 159.48, 63.08], ["M9", 159.48, 64.68], ["M9", 159.48, 66.28], ["M9", 159.48, 67.88], ["M9", 159.48, 69.48],  # pad at (152.78, 62.28)
  ["M9", 148.68, 105.08], ["M9", 148.68, 106.68], ["M9", 148.68, 108.28], ["M9", 148.68, 109.88], ["M9", 148.68, 111.48], ["M9", 148.68, 113.08], ["M9", 148.68, 114.68], ["M9", 148.68, 116.28], ["M9", 148.68, 117.88], ["M9", 148.68, 119.48], ["M9", 159.48, 105.08], ["M9", 159.48, 106.68], ["M9", 159.48, 108.28], ["M9", 159.48, 109.88], ["M9", 159.48, 111.48], ["M9", 159.48, 113.08], ["M9", 159.48, 114.68], ["M9", 159.48, 116.28], ["M9", 159.48, 117.88], ["M9", 159.48, 119.48],  # pad at (152.78, 112.28)
  ["M9", 148.68, 155.08], ["M9", 148.68, 156.68], ["M9", 148.68, 158.28], ["M9", 148.68, 159.88], ["M9", 148.68, 161.48], ["M9", 148.68, 163.08], ["M9", 148.68, 164.68], ["M9", 148.68, 166.28], ["M9", 148.68, 167.88], ["M9", 148.68, 169.48], ["M9", 159.48, 155.08], ["M9", 159.48, 156.68], ["M9", 159.48, 158.28], ["M9", 159.48, 159.88], ["M9", 159.48, 161.48], ["M9", 159.48, 163.08], ["M9", 159.48, 164.68], ["M9", 159.48, 166.28], ["M9", 159.48, 167.88], ["M9", 159.48, 169.48],  # pad at (152.78, 162.28)
  ["M9", 148.68, 205.08], ["M9", 148.68, 206.68], ["M9", 148.68, 208.28], ["M9", 148.68, 209.88], ["M9", 148.68, 211.48], ["M9", 148.68, 213.08], ["M9", 148.68, 214.68], ["M9", 148.68, 216.28], ["M9", 148.68, 217.88], ["M9", 148.68, 219.48], ["M9", 159.48, 205.08], ["M9", 159.48, 206.68], ["M9", 159.48, 208.28], ["M9", 159.48, 209.88], ["M9", 159.48, 211.48], ["M9", 159.48, 213.08], ["M9", 159.48, 214.68], ["M9", 159.48, 216.28], ["M9", 159.48, 217.88], ["M9", 159.48, 219.48],  # pad at (152.78, 212.28)
  ["M9", 148.68, 255.08], ["M9", 148.68, 256.68], ["M9", 148.68, 258.28], ["M9", 148.68, 259.88], ["M9", 148.68, 261.48], ["M9", 148.68, 263.08], ["M9", 148.68, 264.68], ["M9", 148.68, 266.28], ["M9", 148.68, 267.88], ["M9", 148.68, 269.48], ["M9", 159.48, 255.08], ["M9", 159.48, 256.68], ["M9", 159.48, 258.28], ["M9", 159.48, 259.88], ["M9", 159.48, 261.48], ["M9", 159.48, 263.08], ["M9", 159.48, 264.68], ["M9", 159.48, 266.28], ["M9", 159.48, 267.88], ["M9", 159.48, 269.48],  # pad at (152.78, 262.28)
  ["M9", 202.68, 5.08], ["M9", 202.68, 6.68], ["M9", 202.68, 8.28], ["M9", 202.68, 9.88], ["M9", 202.68, 11.48], ["M9", 202.68, 13.08], ["M9", 202.68, 14.68], ["M9", 202.68, 16.28], ["M9", 202.68, 17.88], ["M9", 202.68, 19.48],  # pad at (202.78, 12.28)
  ["M9", 202.68, 55.08], ["M9", 202.68, 56.68], ["M9", 202.68, 58.28], ["M9", 202.68, 59.88], ["M9", 202.68, 61.48], ["M9", 202.68, 63.08], ["M9", 202.68, 64.68], ["M9", 202.68, 66.28], ["M9", 202.68, 67.88], ["M9", 202.68, 69.48],  # pad at (202.78, 62.28)
  ["M9", 202.68, 105.08], ["M9", 202.68, 106.68], ["M9", 202.68, 108.28], ["M9", 202.68, 109.88], ["M9", 202.68, 111.48], ["M9", 202.68, 113.08], ["M9", 202.68, 114.68], ["M9", 202.68, 116.28], ["M9", 202.68, 117.88], ["M9", 202.68, 119.48],  # pad at (202.78, 112.28)
  ["M9", 202.68, 155.08], ["M9", 202.68, 156.68], ["M9", 202.68, 158.28], ["M9", 202.68, 159.88], ["M9", 202.68, 161.48], ["M9", 202.68, 163.08], ["M9", 202.68, 164.68], ["M9", 202.68, 166.28], ["M9", 202.68, 167.88], ["M9", 202.68, 169.48],  # pad at (202.78, 162.28)
  ["M9", 202.68, 205.08], ["M9", 202.68, 206.68], ["M9", 202.68, 208.28], ["M9", 202.68, 209.88], ["M9", 202.68, 211.48], ["M9", 202.68, 213.08], ["M9", 202.68, 214.68], ["M9", 202.68, 216.28], ["M9", 202.68, 217.88], ["M9", 202.68, 219.48],  # pad at (202.78, 212.28)
  ["M9", 202.68, 255.08], ["M9", 202.68, 256.68], ["M9", 202.68, 258.28], ["M9", 202.68, 259.88], ["M9", 202.68, 261.48], ["M9", 202.68, 263.08], ["M9", 202.68, 264.68], ["M9", 202.68, 266.28], ["M9", 202.68, 267.88], ["M9", 202.68, 269.48],  # pad at (202.78, 262.28)
  ["M9", 245.88, 5.08], ["M9", 245.88, 6.68], ["M9", 245.88, 8.28], ["M9", 245.88, 9.88], ["M9", 245.88, 11.48], ["M9", 245.88, 13.08], ["M9", 245.88, 14.68], ["M9", 245.88, 16.28], ["M9", 245.88, 17.88], ["M9", 245.88, 19.48], ["M9", 256.68, 5.08], ["M9", 256.68, 6.68], ["M9", 256.68, 8.28], ["M9", 256.68, 9.88], ["M9", 256.68, 11.48], ["M9", 256.68, 13.08], ["M9", 256.68, 14.68], ["M9", 256.68, 16.28], ["M9", 256.68, 17.88], ["M9", 256.68, 19.48],  # pad at (252.78, 12.28)
  ["M9", 245.88, 55.08], ["M9", 245.88, 56.68], ["M9", 245.88, 58.28], ["M9", 245.88, 59.88], ["M9", 245.88, 61.48], ["M9", 245.88, 63.08], ["M9", 245.88, 64.68], ["M9", 245.88, 66.28], ["M9", 245.88, 67.88], ["M9", 245.88, 69.48], ["M9", 256.68, 55.08], ["M9", 256.68, 56.68], ["M9", 256.68, 58.28], ["M9", 256.68, 59.88], ["M9", 256.68, 61.48], ["M9", 256.68, 63.08], ["M9", 256.68, 64.68], ["M9", 256.68, 66.28], ["M9", 256.68, 67.88], ["M9", 256.68, 69.48],  # pad at (252.78, 62.28)
  ["M9", 245.88, 105.08], ["M9", 245.88, 106.68], ["M9", 245.88, 108.28], ["M9", 245.88, 109.88], ["M9", 245.88, 111.48], ["M9", 245.88, 113.08], ["M9", 245.88, 114.68], ["M9", 245.88, 116.28], ["M9", 245.88, 117.88], ["M9", 245.88, 119.48], ["M9", 256.68, 105.08], ["M9", 256.68, 106.68], ["M9", 256.68, 108.28], ["M9", 256.68, 109.88], ["M9", 256.68, 111.48], ["M9", 256.68, 113.08], ["M9", 256.68, 114.68], ["M9", 256.68, 116.28], ["M9", 256.68, 117.88], ["M9", 256.68, 119.48],  # pad at (252.78, 112.28)
  ["M9", 245.88, 155.08], ["M9", 245.88, 156.68], ["M9", 245.88, 158.28], ["M9", 245.88, 159.88], ["M9", 245.88, 161.48], ["M9", 245.88, 163.08], ["M9", 245.88, 164.68], ["M9", 245.88, 166.28], ["M9", 245.88, 167.88], ["M9", 245.88, 169.48], ["M9", 256.68, 155.08], ["M9", 256.68, 156.68], ["M9", 256.68, 158.28], ["M9", 256.68, 159.88], ["M9", 256.68, 161.48], ["M9", 256.68, 163.08], ["M9", 256.68, 164.68], ["M9", 256.68, 166.28], ["M9", 256.68, 167.88], ["M9", 256.68, 169.48],  # pad at (252.78, 162.28)
  ["M9", 245.88, 205.08], ["M9", 245.88, 206.68], ["M9", 245.88, 208.28], ["M9", 245.88, 209.88], ["M9", 245.88, 211.48], ["M9", 245.88, 213.08], ["M9", 245.88, 214.68], ["M9", 245.88, 216.28], ["M9", 245.88, 217.88], ["M9", 245.88, 219.48], ["M9", 256.68, 205.08], ["M9", 256.68, 206.68], ["M9", 256.68, 208.28], ["M9", 256.68, 209.88], ["M9", 256.68, 211.48], ["M9", 256.68, 213.08], ["M9", 256.68, 214.68], ["M9", 256.68, 216.28], ["M9", 256.68, 217.88], ["M9", 256.68, 219.48],  # pad at (252.78, 212.28)
  ["M9", 245.88, 255.08], ["M9", 245.88, 256.68], ["M9", 245.88, 258.28], ["M9", 245.88, 259.88], ["M9", 245.88, 261.48], ["M9", 245.88, 263.08], ["M9", 245.88, 264.68], ["M9", 245.88, 266.28], ["M9", 245.88, 267.88], ["M9", 245.88, 269.48], ["M9", 256.68, 255.08], ["M9", 256.68, 256.68], ["M9", 256.68, 258.28], ["M9", 256.68, 259.88], ["M9", 256.68, 261.48], ["M9", 256.68, 263.08], ["M9", 256.68, 264.68], ["M9", 256.68, 266.28], ["M9", 256.68, 267.88], ["M9", 256.68, 269.48],  # pad at (252.78, 262.28)
]
sources.VSS = [
  ["M9", 26.68, 180.08], ["M9", 26.68, 181.68], ["M9", 26.68, 183.28], ["M9", 26.68, 184.88], ["M9", 26.68, 186.48], ["M9", 26.68, 188.08], ["M9", 26.68, 189.68], ["M9", 26.68, 191.28], ["M9", 26.68, 192.88], ["M9", 26.68, 194.48],  # pad at (27.78, 187.28)
  ["M9", 26.68, 230.08], ["M9", 26.68, 231.68], ["M9", 26.68, 233.28], ["M9", 26.68, 234.88], ["M9", 26.68, 236.48], ["M9", 26.68, 238.08], ["M9", 26.68, 239.68], ["M9", 26.68, 241.28], ["M9", 26.68, 242.88], ["M9", 26.68, 244.48],  # pad at (27.78, 237.28)
  ["M9", 69.88, 180.08], ["M9", 69.88, 181.68], ["M9", 69.88, 183.28], ["M9", 69.88, 184.88], ["M9", 69.88, 186.48], ["M9", 69.88, 188.08], ["M9", 69.88, 189.68], ["M9", 69.88, 191.28], ["M9", 69.88, 192.88], ["M9", 69.88, 194.48], ["M9", 80.68, 180.08], ["M9", 80.68, 181.68], ["M9", 80.68, 183.28], ["M9", 80.68, 184.88], ["M9", 80.68, 186.48], ["M9", 80.68, 188.08], ["M9", 80.68, 189.68], ["M9", 80.68, 191.28], ["M9", 80.68, 192.88], ["M9", 80.68, 194.48],  # pad at (77.78, 187.28)
  ["M9", 69.88, 230.08], ["M9", 69.88, 231.68], ["M9", 69.88, 233.28], ["M9", 69.88, 234.88], ["M9", 69.88, 236.48], ["M9", 69.88, 238.08], ["M9", 69.88, 239.68], ["M9", 69.88, 241.28], ["M9", 69.88, 242.88], ["M9", 69.88, 244.48], ["M9", 80.68, 230.08], ["M9", 80.68, 231.68], ["M9", 80.68, 233.28], ["M9", 80.68, 234.88], ["M9", 80.68, 236.48], ["M9", 80.68, 238.08], ["M9", 80.68, 239.68], ["M9", 80.68, 241.28], ["M9", 80.68, 242.88], ["M9", 80.68, 244.48],  # pad at (77.78, 237.28)
  ["M9", 123.88, 180.08], ["M9", 123.88, 181.68], ["M9", 123.88, 183.28], ["M9", 123.88, 184.88], ["M9", 123.88, 186.48], ["M9", 123.88, 188.08], ["M9", 123.88, 189.68], ["M9", 123.88, 191.28], ["M9", 123.88, 192.88], ["M9", 123.88, 194.48], ["M9", 134.68, 180.08], ["M9", 134.68, 181.68], ["M9", 134.68, 183.28], ["M9", 134.68, 184.88], ["M9", 134.68, 186.48], ["M9", 134.68, 188.08], ["M9", 134.68, 189.68], ["M9", 134.68, 191.28], ["M9", 134.68, 192.88], ["M9", 134.68, 194.48],  # pad at (127.78, 187.28)
  ["M9", 123.88, 230.08], ["M9", 123.88, 231.68], ["M9", 123.88, 233.28], ["M9", 123.88, 234.88], ["M9", 123.88, 236.48], ["M9", 123.88, 238.08], ["M9", 123.88, 239.68], ["M9", 123.88, 241.28], ["M9", 123.88, 242.88], ["M9", 123.88, 244.48], ["M9", 134.68, 230.08], ["M9", 134.68, 231.68], ["M9", 134.68, 233.28], ["M9", 134.68, 234.88], ["M9", 134.68, 236.48], ["M9", 134.68, 238.08], ["M9", 134.68, 239.68], ["M9", 134.68, 241.28], ["M9", 134.68, 242.88], ["M9", 134.68, 244.48],  # pad at (127.78, 237.28)
  ["M9", 177.88, 30.08], ["M9", 177.88, 31.68], ["M9", 177.88, 33.28], ["M9", 177.88, 34.88], ["M9", 177.88, 36.48], ["M9", 177.88, 38.08], ["M9", 177.88, 39.68], ["M9", 177.88, 41.28], ["M9", 177.88, 42.88], ["M9", 177.88, 44.48],  # pad at (177.78, 37.28)
  ["M9", 177.88, 80.08], ["M9", 177.88, 81.68], ["M9", 177.88, 83.28], ["M9", 177.88, 84.88], ["M9", 177.88, 86.48], ["M9", 177.88, 88.08], ["M9", 177.88, 89.68], ["M9", 177.88, 91.28], ["M9", 177.88, 92.88], ["M9", 177.88, 94.48],  # pad at (177.78, 87.28)
  ["M9", 177.88, 130.08], ["M9", 177.88, 131.68], ["M9", 177.88, 133.28], ["M9", 177.88, 134.88], ["M9", 177.88, 136.48], ["M9", 177.88, 138.08], ["M9", 177.88, 139.68], ["M9", 177.88, 141.28], ["M9", 177.88, 142.88], ["M9", 177.88, 144.48],  # pad at (177.78, 137.28)
  ["M9", 177.88, 180.08], ["M9", 177.88, 181.68], ["M9", 177.88, 183.28], ["M9", 177.88, 184.88], ["M9", 177.88, 186.48], ["M9", 177.88, 188.08], ["M9", 177.88, 189.68], ["M9", 177.88, 191.28], ["M9", 177.88, 192.88], ["M9", 177.88, 194.48],  # pad at (177.78, 187.28)
  ["M9", 177.88, 230.08], ["M9", 177.88, 231.68], ["M9", 177.88, 233.28], ["M9", 177.88, 234.88], ["M9", 177.88, 236.48], ["M9", 177.88, 238.08], ["M9", 177.88, 239.68], ["M9", 177.88, 241.28], ["M9", 177.88, 242.88], ["M9", 177.88, 244.48],  # pad at (177.78, 237.28)
  ["M9", 221.08, 30.08], ["M9", 221.08, 31.68], ["M9", 221.08, 33.28], ["M9", 221.08, 34.88], ["M9", 221.08, 36.48], ["M9", 221.08, 38.08], ["M9", 221.08, 39.68], ["M9", 221.08, 41.28], ["M9", 221.08, 42.88], ["M9", 221.08, 44.48], ["M9", 231.88, 30.08], ["M9", 231.88, 31.68], ["M9", 231.88, 33.28], ["M9", 231.88, 34.88], ["M9", 231.88, 36.48], ["M9", 231.88, 38.08], ["M9", 231.88, 39.68], ["M9", 231.88, 41.28], ["M9", 231.88, 42.88], ["M9", 231.88, 44.48],  # pad at (227.78, 37.28)
  ["M9", 221.08, 80.08], ["M9", 221.08, 81.68], ["M9", 221.08, 83.28], ["M9", 221.08, 84.88], ["M9", 221.08, 86.48], ["M9", 221.08, 88.08], ["M9", 221.08, 89.68], ["M9", 221.08, 91.28], ["M9", 221.08, 92.88], ["M9", 221.08, 94.48], ["M9", 231.88, 80.08], ["M9", 231.88, 81.68], ["M9", 231.88, 83.28], ["M9", 231.88, 84.88], ["M9", 231.88, 86.48], ["M9", 231.88, 88.08], ["M9", 231.88, 89.68], ["M9", 231.88, 91.28], ["M9", 231.88, 92.88], ["M9", 231.88, 94.48],  # pad at (227.78, 87.28)
  ["M9", 221.08, 130.08], ["M9", 221.08, 131.68], ["M9", 221.08, 133.28], ["M9", 221.08, 134.88], ["M9", 221.08, 136.48], ["M9", 221.08, 138.08], ["M9", 221.08, 139.68], ["M9", 221.08, 141.28], ["M9", 221.08, 142.88], ["M9", 221.08, 144.48], ["M9", 231.88, 130.08], ["M9", 231.88, 131.68], ["M9", 231.88, 133.28], ["M9", 231.88, 134.88], ["M9", 231.88, 136.48], ["M9", 231.88, 138.08], ["M9", 231.88, 139.68], ["M9", 231.88, 141.28], ["M9", 231.88, 142.88], ["M9", 231.88, 144.48],  # pad at (227.78, 137.28)
  ["M9", 221.08, 180.08], ["M9", 221.08, 181.68], ["M9", 221.08, 183.28], ["M9", 221.08, 184.88], ["M9", 221.08, 186.48], ["M9", 221.08, 188.08], ["M9", 221.08, 189.68], ["M9", 221.08, 191.28], ["M9", 221.08, 192.88], ["M9", 221.08, 194.48], ["M9", 231.88, 180.08], ["M9", 231.88, 181.68], ["M9", 231.88, 183.28], ["M9", 231.88, 184.88], ["M9", 231.88, 186.48], ["M9", 231.88, 188.08], ["M9", 231.88, 189.68], ["M9", 231.88, 191.28], ["M9", 231.88, 192.88], ["M9", 231.88, 194.48],  # pad at (227.78, 187.28)
  ["M9", 221.08, 230.08], ["M9", 221.08, 231.68], ["M9", 221.08, 233.28], ["M9", 221.08, 234.88], ["M9", 221.08, 236.48], ["M9", 221.08, 238.08], ["M9", 221.08, 239.68], ["M9", 221.08, 241.28], ["M9", 221.08, 242.88], ["M9", 221.08, 244.48], ["M9", 231.88, 230.08], ["M9", 231.88, 231.68], ["M9", 231.88, 233.28], ["M9", 231.88, 234.88], ["M9", 231.88, 236.48], ["M9", 231.88, 238.08], ["M9", 231.88, 239.68], ["M9", 231.88, 241.28], ["M9", 231.88, 242.88], ["M9", 231.88, 244.48],  # pad at (227.78, 237.28)
  ["M9", 275.08, 30.08], ["M9", 275.08, 31.68], ["M9", 275.08, 33.28], ["M9", 275.08, 34.88], ["M9", 275.08, 36.48], ["M9", 275.08, 38.08], ["M9", 275.08, 39.68], ["M9", 275.08, 41.28], ["M9", 275.08, 42.88], ["M9", 275.08, 44.48],  # pad at (277.78, 37.28)
  ["M9", 275.08, 80.08], ["M9", 275.08, 81.68], ["M9", 275.08, 83.28], ["M9", 275.08, 84.88], ["M9", 275.08, 86.48], ["M9", 275.08, 88.08], ["M9", 275.08, 89.68], ["M9", 275.08, 91.28], ["M9", 275.08, 92.88], ["M9", 275.08, 94.48],  # pad at (277.78, 87.28)
  ["M9", 275.08, 130.08], ["M9", 275.08, 131.68], ["M9", 275.08, 133.28], ["M9", 275.08, 134.88], ["M9", 275.08, 136.48], ["M9", 275.08, 138.08], ["M9", 275.08, 139.68], ["M9", 275.08, 141.28], ["M9", 275.08, 142.88], ["M9", 275.08, 144.48],  # pad at (277.78, 137.28)
  ["M9", 275.08, 180.08], ["M9", 275.08, 181.68], ["M9", 275.08, 183.28], ["M9", 275.08, 184.88], ["M9", 275.08, 186.48], ["M9", 275.08, 188.08], ["M9", 275.08, 189.68], ["M9", 275.08, 191.28], ["M9", 275.08, 192.88], ["M9", 275.08, 194.48],  # pad at (277.78, 187.28)
  ["M9", 275.08, 230.08], ["M9", 275.08, 231.68], ["M9", 275.08, 233.28], ["M9", 275.08, 234.88], ["M9", 275.08, 236.48], ["M9", 275.08, 238.08], ["M9", 275.08, 239.68], ["M9", 275.08, 241.28], ["M9", 275.08, 242.88], ["M9", 275.08, 244.48],  # pad at (277.78, 237.28)
]

[[mode]]
name = "func"
sdc = ["constraints/hudson_lsu.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hudson_lsu.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "shift" }

# hardened partitions, with the views their own layout writes
[[macro]]
name = "lsu_req"
lef = "$layout/lsu_req/lsu_req.lef"
gds = "$layout/lsu_req/lsu_req.gds"
lib = { slow = "$layout/lsu_req/lsu_req_ss.lib", typical = "$layout/lsu_req/lsu_req_tt.lib", fast = "$layout/lsu_req/lsu_req_ff.lib" }
report = "build/signoff/lsu_req-$revision/report.json"

[[macro]]
name = "lsu_bank"
lef = "$layout/lsu_bank/lsu_bank.lef"
gds = "$layout/lsu_bank/lsu_bank.gds"
lib = { slow = "$layout/lsu_bank/lsu_bank_ss.lib", typical = "$layout/lsu_bank/lsu_bank_tt.lib", fast = "$layout/lsu_bank/lsu_bank_ff.lib" }
report = "build/signoff/lsu_bank-$revision/report.json"

# memories inside the banks, with the power views that the banks are signed off with
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/powerviews/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/powerviews/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is synchronized as data by two flops before any register reads it"

[[crossing]]
scheme = "other"
from = ["u_reset.req_rst_n"]
to = ["u_req.rst_n"]
modes = ["func"]
reason = "u_req takes the synchronized core reset on clk and synchronizes it again into pclk under its own sign-off"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_req.scan_in"]
modes = ["func"]
reason = "in functional capture scan_en holds every SE pin at 0, so no scan input reaches a capture; shift mode times the scan ports"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1"]
modes = ["func"]
reason = "the APB reset pin is synchronized as data by two flops into clk, where only a reset of both domains at once reads it"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "the APB reset pin goes straight to u_req, which synchronizes it into pclk and clk under its own sign-off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL ties the top's own scan_out bits low"

# The ECO revision's runs set these to its own sources and layouts (eco/eco.mk, ECO_SIGNOFF_VARS).
[vars]
revision = "base"
source = "."
synth = "build/synth"
layout = "build/flow"
