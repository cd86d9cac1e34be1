include = "signoff/hudson_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hudson_lsu/hudson_lsu.v"
def = "build/flow/hudson_lsu/final.def"
gds = "build/flow/hudson_lsu/hudson_lsu.gds"

[power]
# 16 um bump pads, VDD at (23.78, 37.57) in 50 um steps and VSS moved 25 um in x and y.
# The points tile the M9 straps under each pad. Written by scripts/top_power_sources.py, which --check compares.
sources.VDD = [
  ["M9", 29.88, 180.37], ["M9", 29.88, 181.97], ["M9", 29.88, 183.57], ["M9", 29.88, 185.17], ["M9", 29.88, 186.77], ["M9", 29.88, 188.37], ["M9", 29.88, 189.97], ["M9", 29.88, 191.57], ["M9", 29.88, 193.17], ["M9", 29.88, 194.77],  # pad at (23.78, 187.57)
  ["M9", 29.88, 230.37], ["M9", 29.88, 231.97], ["M9", 29.88, 233.57], ["M9", 29.88, 235.17], ["M9", 29.88, 236.77], ["M9", 29.88, 238.37], ["M9", 29.88, 239.97], ["M9", 29.88, 241.57], ["M9", 29.88, 243.17], ["M9", 29.88, 244.77],  # pad at (23.78, 237.57)
  ["M9", 73.08, 180.37], ["M9", 73.08, 181.97], ["M9", 73.08, 183.57], ["M9", 73.08, 185.17], ["M9", 73.08, 186.77], ["M9", 73.08, 188.37], ["M9", 73.08, 189.97], ["M9", 73.08, 191.57], ["M9", 73.08, 193.17], ["M9", 73.08, 194.77],  # pad at (73.78, 187.57)
  ["M9", 73.08, 230.37], ["M9", 73.08, 231.97], ["M9", 73.08, 233.57], ["M9", 73.08, 235.17], ["M9", 73.08, 236.77], ["M9", 73.08, 238.37], ["M9", 73.08, 239.97], ["M9", 73.08, 241.57], ["M9", 73.08, 243.17], ["M9", 73.08, 244.77],  # pad at (73.78, 237.57)
  ["M9", 116.28, 180.37], ["M9", 116.28, 181.97], ["M9", 116.28, 183.57], ["M9", 116.28, 185.17], ["M9", 116.28, 186.77], ["M9", 116.28, 188.37], ["M9", 116.28, 189.97], ["M9", 116.28, 191.57], ["M9", 116.28, 193.17], ["M9", 116.28, 194.77],  # pad at (123.78, 187.57)
  ["M9", 116.28, 230.37], ["M9", 116.28, 231.97], ["M9", 116.28, 233.57], ["M9", 116.28, 235.17], ["M9", 116.28, 236.77], ["M9", 116.28, 238.37], ["M9", 116.28, 239.97], ["M9", 116.28, 241.57], ["M9", 116.28, 243.17], ["M9", 116.28, 244.77],  # pad at (123.78, 237.57)
  ["M9", 181.08, 30.37], ["M9", 181.08, 31.97], ["M9", 181.08, 33.57], ["M9", 181.08, 35.17], ["M9", 181.08, 36.77], ["M9", 181.08, 38.37], ["M9", 181.08, 39.97], ["M9", 181.08, 41.57], ["M9", 181.08, 43.17], ["M9", 181.08, 44.77],  # pad at (173.78, 37.57)
  ["M9", 181.08, 80.37], ["M9", 181.08, 81.97], ["M9", 181.08, 83.57], ["M9", 181.08, 85.17], ["M9", 181.08, 86.77], ["M9", 181.08, 88.37], ["M9", 181.08, 89.97], ["M9", 181.08, 91.57], ["M9", 181.08, 93.17], ["M9", 181.08, 94.77],  # pad at (173.78, 87.57)
  ["M9", 181.08, 130.37], ["M9", 181.08, 131.97], ["M9", 181.08, 133.57], ["M9", 181.08, 135.17], ["M9", 181.08, 136.77], ["M9", 181.08, 138.37], ["M9", 181.08, 139.97], ["M9", 181.08, 141.57], ["M9", 181.08, 143.17], ["M9", 181.08, 144.77],  # pad at (173.78, 137.57)
  ["M9", 181.08, 180.37], ["M9", 181.08, 181.97], ["M9", 181.08, 183.57], ["M9", 181.08, 185.17], ["M9", 181.08, 186.77], ["M9", 181.08, 188.37], ["M9", 181.08, 189.97], ["M9", 181.08, 191.57], ["M9", 181.08, 193.17], ["M9", 181.08, 194.77],  # pad at (173.78, 187.57)
  ["M9", 181.08, 230.37], ["M9", 181.08, 231.97], ["M9", 181.08, 233.57], ["M9", 181.08, 235.17], ["M9", 181.08, 236.77], ["M9", 181.08, 238.37], ["M9", 181.08, 239.97], ["M9", 181.08, 241.57], ["M9", 181.08, 243.17], ["M9", 181.08, 244.77],  # pad at (173.78, 237.57)
  ["M9", 224.28, 30.37], ["M9", 224.28, 31.97], ["M9", 224.28, 33.57], ["M9", 224.28, 35.17], ["M9", 224.28, 36.77], ["M9", 224.28, 38.37], ["M9", 224.28, 39.97], ["M9", 224.28, 41.57], ["M9", 224.28, 43.17], ["M9", 224.28, 44.77],  # pad at (223.78, 37.57)
  ["M9", 224.28, 80.37], ["M9", 224.28, 81.97], ["M9", 224.28, 83.57], ["M9", 224.28, 85.17], ["M9", 224.28, 86.77], ["M9", 224.28, 88.37], ["M9", 224.28, 89.97], ["M9", 224.28, 91.57], ["M9", 224.28, 93.17], ["M9", 224.28, 94.77],  # pad at (223.78, 87.57)
  ["M9", 224.28, 130.37], ["M9", 224.28, 131.97], ["M9", 224.28, 133.57], ["M9", 224.28, 135.17], ["M9", 224.28, 136.77], ["M9", 224.28, 138.37], ["M9", 224.28, 139.97], ["M9", 224.28, 141.57], ["M9", 224.28, 143.17], ["M9", 224.28, 144.77],  # pad at (223.78, 137.57)
  ["M9", 224.28, 180.37], ["M9", 224.28, 181.97], ["M9", 224.28, 183.57], ["M9", 224.28, 185.17], ["M9", 224.28, 186.77], ["M9", 224.28, 188.37], ["M9", 224.28, 189.97], ["M9", 224.28, 191.57], ["M9", 224.28, 193.17], ["M9", 224.28, 194.77],  # pad at (223.78, 187.57)
  ["M9", 224.28, 230.37], ["M9", 224.28, 231.97], ["M9", 224.28, 233.57], ["M9", 224.28, 235.17], ["M9", 224.28, 236.77], ["M9", 224.28, 238.37], ["M9", 224.28, 239.97], ["M9", 224.28, 241.57], ["M9", 224.28, 243.17], ["M9", 224.28, 244.77],  # pad at (223.78, 237.57)
  ["M9", 267.48, 30.37], ["M9", 267.48, 31.97], ["M9", 267.48, 33.57], ["M9", 267.48, 35.17], ["M9", 267.48, 36.77], ["M9", 267.48, 38.37], ["M9", 267.48, 39.97], ["M9", 267.48, 41.57], ["M9", 267.48, 43.17], ["M9", 267.48, 44.77],  # pad at (273.78, 37.57)
  ["M9", 267.48, 80.37], ["M9", 267.48, 81.97], ["M9", 267.48, 83.57], ["M9", 267.48, 85.17], ["M9", 267.48, 86.77], ["M9", 267.48, 88.37], ["M9", 267.48, 89.97], ["M9", 267.48, 91.57], ["M9", 267.48, 93.17], ["M9", 267.48, 94.77],  # pad at (273.78, 87.57)
  ["M9", 267.48, 130.37], ["M9", 267.48, 131.97], ["M9", 267.48, 133.57], ["M9", 267.48, 135.17], ["M9", 267.48, 136.77], ["M9", 267.48, 138.37], ["M9", 267.48, 139.97], ["M9", 267.48, 141.57], ["M9", 267.48, 143.17], ["M9", 267.48, 144.77],  # pad at (273.78, 137.57)
  ["M9", 267.48, 180.37], ["M9", 267.48, 181.97], ["M9", 267.48, 183.57], ["M9", 267.48, 185.17], ["M9", 267.48, 186.77], ["M9", 267.48, 188.37], ["M9", 267.48, 189.97], ["M9", 267.48, 191.57], ["M9", 267.48, 193.17], ["M9", 267.48, 194.77],  # pad at (273.78, 187.57)
  ["M9", 267.48, 230.37], ["M9", 267.48, 231.97], ["M9", 267.48, 233.57], ["M9", 267.48, 235.17], ["M9", 267.48, 236.77], ["M9", 267.48, 238.37], ["M9", 267.48, 239.97], ["M9", 267.48, 241.57], ["M9", 267.48, 243.17], ["M9", 267.48, 244.77],  # pad at (273.78, 237.57)
]
sources.VSS = [
  ["M9", 48.28, 155.37], ["M9", 48.28, 156.97], ["M9", 48.28, 158.57], ["M9", 48.28, 160.17], ["M9", 48.28, 161.77], ["M9", 48.28, 163.37], ["M9", 48.28, 164.97], ["M9", 48.28, 166.57], ["M9", 48.28, 168.17], ["M9", 48.28, 169.77],  # pad at (48.78, 162.57)
  ["M9", 48.28, 205.37], ["M9", 48.28, 206.97], ["M9", 48.28, 208.57], ["M9", 48.28, 210.17], ["M9", 48.28, 211.77], ["M9", 48.28, 213.37], ["M9", 48.28, 214.97], ["M9", 48.28, 216.57], ["M9", 48.28, 218.17], ["M9", 48.28, 219.77],  # pad at (48.78, 212.57)
  ["M9", 48.28, 255.37], ["M9", 48.28, 256.97], ["M9", 48.28, 258.57], ["M9", 48.28, 260.17], ["M9", 48.28, 261.77], ["M9", 48.28, 263.37], ["M9", 48.28, 264.97], ["M9", 48.28, 266.57], ["M9", 48.28, 268.17], ["M9", 48.28, 269.77],  # pad at (48.78, 262.57)
  ["M9", 91.48, 155.37], ["M9", 91.48, 156.97], ["M9", 91.48, 158.57], ["M9", 91.48, 160.17], ["M9", 91.48, 161.77], ["M9", 91.48, 163.37], ["M9", 91.48, 164.97], ["M9", 91.48, 166.57], ["M9", 91.48, 168.17], ["M9", 91.48, 169.77],  # pad at (98.78, 162.57)
  ["M9", 91.48, 205.37], ["M9", 91.48, 206.97], ["M9", 91.48, 208.57], ["M9", 91.48, 210.17], ["M9", 91.48, 211.77], ["M9", 91.48, 213.37], ["M9", 91.48, 214.97], ["M9", 91.48, 216.57], ["M9", 91.48, 218.17], ["M9", 91.48, 219.77],  # pad at (98.78, 212.57)
  ["M9", 91.48, 255.37], ["M9", 91.48, 256.97], ["M9", 91.48, 258.57], ["M9", 91.48, 260.17], ["M9", 91.48, 261.77], ["M9", 91.48, 263.37], ["M9", 91.48, 264.97], ["M9", 91.48, 266.57], ["M9", 91.48, 268.17], ["M9", 91.48, 269.77],  # pad at (98.78, 262.57)
  ["M9", 156.28, 5.37], ["M9", 156.28, 6.97], ["M9", 156.28, 8.57], ["M9", 156.28, 10.17], ["M9", 156.28, 11.77], ["M9", 156.28, 13.37], ["M9", 156.28, 14.97], ["M9", 156.28, 16.57], ["M9", 156.28, 18.17], ["M9", 156.28, 19.77],  # pad at (148.78, 12.57)
  ["M9", 156.28, 55.37], ["M9", 156.28, 56.97], ["M9", 156.28, 58.57], ["M9", 156.28, 60.17], ["M9", 156.28, 61.77], ["M9", 156.28, 63.37], ["M9", 156.28, 64.97], ["M9", 156.28, 66.57], ["M9", 156.28, 68.17], ["M9", 156.28, 69.77],  # pad at (148.78, 62.57)
  ["M9", 156.28, 105.37], ["M9", 156.28, 106.97], ["M9", 156.28, 108.57], ["M9", 156.28, 110.17], ["M9", 156.28, 111.77], ["M9", 156.28, 113.37], ["M9", 156.28, 114.97], ["M9", 156.28, 116.57], ["M9", 156.28, 118.17], ["M9", 156.28, 119.77],  # pad at (148.78, 112.57)
  ["M9", 156.28, 155.37], ["M9", 156.28, 156.97], ["M9", 156.28, 158.57], ["M9", 156.28, 160.17], ["M9", 156.28, 161.77], ["M9", 156.28, 163.37], ["M9", 156.28, 164.97], ["M9", 156.28, 166.57], ["M9", 156.28, 168.17], ["M9", 156.28, 169.77],  # pad at (148.78, 162.57)
  ["M9", 156.28, 205.37], ["M9", 156.28, 206.97], ["M9", 156.28, 208.57], ["M9", 156.28, 210.17], ["M9", 156.28, 211.77], ["M9", 156.28, 213.37], ["M9", 156.28, 214.97], ["M9", 156.28, 216.57], ["M9", 156.28, 218.17], ["M9", 156.28, 219.77],  # pad at (148.78, 212.57)
  ["M9", 156.28, 255.37], ["M9", 156.28, 256.97], ["M9", 156.28, 258.57], ["M9", 156.28, 260.17], ["M9", 156.28, 261.77], ["M9", 156.28, 263.37], ["M9", 156.28, 264.97], ["M9", 156.28, 266.57], ["M9", 156.28, 268.17], ["M9", 156.28, 269.77],  # pad at (148.78, 262.57)
  ["M9", 199.48, 5.37], ["M9", 199.48, 6.97], ["M9", 199.48, 8.57], ["M9", 199.48, 10.17], ["M9", 199.48, 11.77], ["M9", 199.48, 13.37], ["M9", 199.48, 14.97], ["M9", 199.48, 16.57], ["M9", 199.48, 18.17], ["M9", 199.48, 19.77],  # pad at (198.78, 12.57)
  ["M9", 199.48, 55.37], ["M9", 199.48, 56.97], ["M9", 199.48, 58.57], ["M9", 199.48, 60.17], ["M9", 199.48, 61.77], ["M9", 199.48, 63.37], ["M9", 199.48, 64.97], ["M9", 199.48, 66.57], ["M9", 199.48, 68.17], ["M9", 199.48, 69.77],  # pad at (198.78, 62.57)
  ["M9", 199.48, 105.37], ["M9", 199.48, 106.97], ["M9", 199.48, 108.57], ["M9", 199.48, 110.17], ["M9", 199.48, 111.77], ["M9", 199.48, 113.37], ["M9", 199.48, 114.97], ["M9", 199.48, 116.57], ["M9", 199.48, 118.17], ["M9", 199.48, 119.77],  # pad at (198.78, 112.57)
  ["M9", 199.48, 155.37], ["M9", 199.48, 156.97], ["M9", 199.48, 158.57], ["M9", 199.48, 160.17], ["M9", 199.48, 161.77], ["M9", 199.48, 163.37], ["M9", 199.48, 164.97], ["M9", 199.48, 166.57], ["M9", 199.48, 168.17], ["M9", 199.48, 169.77],  # pad at (198.78, 162.57)
  ["M9", 199.48, 205.37], ["M9", 199.48, 206.97], ["M9", 199.48, 208.57], ["M9", 199.48, 210.17], ["M9", 199.48, 211.77], ["M9", 199.48, 213.37], ["M9", 199.48, 214.97], ["M9", 199.48, 216.57], ["M9", 199.48, 218.17], ["M9", 199.48, 219.77],  # pad at (198.78, 212.57)
  ["M9", 199.48, 255.37], ["M9", 199.48, 256.97], ["M9", 199.48, 258.57], ["M9", 199.48, 260.17], ["M9", 199.48, 261.77], ["M9", 199.48, 263.37], ["M9", 199.48, 264.97], ["M9", 199.48, 266.57], ["M9", 199.48, 268.17], ["M9", 199.48, 269.77],  # pad at (198.78, 262.57)
  ["M9", 242.68, 5.37], ["M9", 242.68, 6.97], ["M9", 242.68, 8.57], ["M9", 242.68, 10.17], ["M9", 242.68, 11.77], ["M9", 242.68, 13.37], ["M9", 242.68, 14.97], ["M9", 242.68, 16.57], ["M9", 242.68, 18.17], ["M9", 242.68, 19.77],  # pad at (248.78, 12.57)
  ["M9", 242.68, 55.37], ["M9", 242.68, 56.97], ["M9", 242.68, 58.57], ["M9", 242.68, 60.17], ["M9", 242.68, 61.77], ["M9", 242.68, 63.37], ["M9", 242.68, 64.97], ["M9", 242.68, 66.57], ["M9", 242.68, 68.17], ["M9", 242.68, 69.77],  # pad at (248.78, 62.57)
  ["M9", 242.68, 105.37], ["M9", 242.68, 106.97], ["M9", 242.68, 108.57], ["M9", 242.68, 110.17], ["M9", 242.68, 111.77], ["M9", 242.68, 113.37], ["M9", 242.68, 114.97], ["M9", 242.68, 116.57], ["M9", 242.68, 118.17], ["M9", 242.68, 119.77],  # pad at (248.78, 112.57)
  ["M9", 242.68, 155.37], ["M9", 242.68, 156.97], ["M9", 242.68, 158.57], ["M9", 242.68, 160.17], ["M9", 242.68, 161.77], ["M9", 242.68, 163.37], ["M9", 242.68, 164.97], ["M9", 242.68, 166.57], ["M9", 242.68, 168.17], ["M9", 242.68, 169.77],  # pad at (248.78, 162.57)
  ["M9", 242.68, 205.37], ["M9", 242.68, 206.97], ["M9", 242.68, 208.57], ["M9", 242.68, 210.17], ["M9", 242.68, 211.77], ["M9", 242.68, 213.37], ["M9", 242.68, 214.97], ["M9", 242.68, 216.57], ["M9", 242.68, 218.17], ["M9", 242.68, 219.77],  # pad at (248.78, 212.57)
  ["M9", 242.68, 255.37], ["M9", 242.68, 256.97], ["M9", 242.68, 258.57], ["M9", 242.68, 260.17], ["M9", 242.68, 261.77], ["M9", 242.68, 263.37], ["M9", 242.68, 264.97], ["M9", 242.68, 266.57], ["M9", 242.68, 268.17], ["M9", 242.68, 269.77],  # pad at (248.78, 262.57)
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
lef = "build/flow/lsu_req/lsu_req.lef"
gds = "build/flow/lsu_req/lsu_req.gds"
lib = { slow = "build/flow/lsu_req/lsu_req_ss.lib", typical = "build/flow/lsu_req/lsu_req_tt.lib", fast = "build/flow/lsu_req/lsu_req_ff.lib" }

[[macro]]
name = "lsu_bank"
lef = "build/flow/lsu_bank/lsu_bank.lef"
gds = "build/flow/lsu_bank/lsu_bank.gds"
lib = { slow = "build/flow/lsu_bank/lsu_bank_ss.lib", typical = "build/flow/lsu_bank/lsu_bank_tt.lib", fast = "build/flow/lsu_bank/lsu_bank_ff.lib" }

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
from = ["rst_n"]
modes = ["shift"]
reason = "in shift both synchronizer flops take their scan inputs, so the pin reaches no capture"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "the APB reset pin goes straight to u_req, which synchronizes it into pclk and clk under its own sign-off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL ties the top's own scan_out bits low"
