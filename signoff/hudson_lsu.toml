include = "signoff/hudson_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hudson_lsu/hudson_lsu.v"
def = "build/flow/hudson_lsu/final.def"
gds = "build/flow/hudson_lsu/hudson_lsu.gds"

[power]
# 16 um bump pads, VDD at (23.78, 37.28) in 50 um steps and VSS moved 25 um in x and y.
# The points tile the M9 straps under each pad. Written by scripts/top_power_sources.py, which --check compares.
sources.VDD = [
  ["M9", 29.88, 180.08], ["M9", 29.88, 181.68], ["M9", 29.88, 183.28], ["M9", 29.88, 184.88], ["M9", 29.88, 186.48], ["M9", 29.88, 188.08], ["M9", 29.88, 189.68], ["M9", 29.88, 191.28], ["M9", 29.88, 192.88], ["M9", 29.88, 194.48],  # pad at (23.78, 187.28)
  ["M9", 29.88, 230.08], ["M9", 29.88, 231.68], ["M9", 29.88, 233.28], ["M9", 29.88, 234.88], ["M9", 29.88, 236.48], ["M9", 29.88, 238.08], ["M9", 29.88, 239.68], ["M9", 29.88, 241.28], ["M9", 29.88, 242.88], ["M9", 29.88, 244.48],  # pad at (23.78, 237.28)
  ["M9", 73.08, 180.08], ["M9", 73.08, 181.68], ["M9", 73.08, 183.28], ["M9", 73.08, 184.88], ["M9", 73.08, 186.48], ["M9", 73.08, 188.08], ["M9", 73.08, 189.68], ["M9", 73.08, 191.28], ["M9", 73.08, 192.88], ["M9", 73.08, 194.48],  # pad at (73.78, 187.28)
  ["M9", 73.08, 230.08], ["M9", 73.08, 231.68], ["M9", 73.08, 233.28], ["M9", 73.08, 234.88], ["M9", 73.08, 236.48], ["M9", 73.08, 238.08], ["M9", 73.08, 239.68], ["M9", 73.08, 241.28], ["M9", 73.08, 242.88], ["M9", 73.08, 244.48],  # pad at (73.78, 237.28)
  ["M9", 116.28, 180.08], ["M9", 116.28, 181.68], ["M9", 116.28, 183.28], ["M9", 116.28, 184.88], ["M9", 116.28, 186.48], ["M9", 116.28, 188.08], ["M9", 116.28, 189.68], ["M9", 116.28, 191.28], ["M9", 116.28, 192.88], ["M9", 116.28, 194.48],  # pad at (123.78, 187.28)
  ["M9", 116.28, 230.08], ["M9", 116.28, 231.68], ["M9", 116.28, 233.28], ["M9", 116.28, 234.88], ["M9", 116.28, 236.48], ["M9", 116.28, 238.08], ["M9", 116.28, 239.68], ["M9", 116.28, 241.28], ["M9", 116.28, 242.88], ["M9", 116.28, 244.48],  # pad at (123.78, 237.28)
  ["M9", 181.08, 30.08], ["M9", 181.08, 31.68], ["M9", 181.08, 33.28], ["M9", 181.08, 34.88], ["M9", 181.08, 36.48], ["M9", 181.08, 38.08], ["M9", 181.08, 39.68], ["M9", 181.08, 41.28], ["M9", 181.08, 42.88], ["M9", 181.08, 44.48],  # pad at (173.78, 37.28)
  ["M9", 181.08, 80.08], ["M9", 181.08, 81.68], ["M9", 181.08, 83.28], ["M9", 181.08, 84.88], ["M9", 181.08, 86.48], ["M9", 181.08, 88.08], ["M9", 181.08, 89.68], ["M9", 181.08, 91.28], ["M9", 181.08, 92.88], ["M9", 181.08, 94.48],  # pad at (173.78, 87.28)
  ["M9", 181.08, 130.08], ["M9", 181.08, 131.68], ["M9", 181.08, 133.28], ["M9", 181.08, 134.88], ["M9", 181.08, 136.48], ["M9", 181.08, 138.08], ["M9", 181.08, 139.68], ["M9", 181.08, 141.28], ["M9", 181.08, 142.88], ["M9", 181.08, 144.48],  # pad at (173.78, 137.28)
  ["M9", 181.08, 180.08], ["M9", 181.08, 181.68], ["M9", 181.08, 183.28], ["M9", 181.08, 184.88], ["M9", 181.08, 186.48], ["M9", 181.08, 188.08], ["M9", 181.08, 189.68], ["M9", 181.08, 191.28], ["M9", 181.08, 192.88], ["M9", 181.08, 194.48],  # pad at (173.78, 187.28)
  ["M9", 181.08, 230.08], ["M9", 181.08, 231.68], ["M9", 181.08, 233.28], ["M9", 181.08, 234.88], ["M9", 181.08, 236.48], ["M9", 181.08, 238.08], ["M9", 181.08, 239.68], ["M9", 181.08, 241.28], ["M9", 181.08, 242.88], ["M9", 181.08, 244.48],  # pad at (173.78, 237.28)
  ["M9", 224.28, 30.08], ["M9", 224.28, 31.68], ["M9", 224.28, 33.28], ["M9", 224.28, 34.88], ["M9", 224.28, 36.48], ["M9", 224.28, 38.08], ["M9", 224.28, 39.68], ["M9", 224.28, 41.28], ["M9", 224.28, 42.88], ["M9", 224.28, 44.48],  # pad at (223.78, 37.28)
  ["M9", 224.28, 80.08], ["M9", 224.28, 81.68], ["M9", 224.28, 83.28], ["M9", 224.28, 84.88], ["M9", 224.28, 86.48], ["M9", 224.28, 88.08], ["M9", 224.28, 89.68], ["M9", 224.28, 91.28], ["M9", 224.28, 92.88], ["M9", 224.28, 94.48],  # pad at (223.78, 87.28)
  ["M9", 224.28, 130.08], ["M9", 224.28, 131.68], ["M9", 224.28, 133.28], ["M9", 224.28, 134.88], ["M9", 224.28, 136.48], ["M9", 224.28, 138.08], ["M9", 224.28, 139.68], ["M9", 224.28, 141.28], ["M9", 224.28, 142.88], ["M9", 224.28, 144.48],  # pad at (223.78, 137.28)
  ["M9", 224.28, 180.08], ["M9", 224.28, 181.68], ["M9", 224.28, 183.28], ["M9", 224.28, 184.88], ["M9", 224.28, 186.48], ["M9", 224.28, 188.08], ["M9", 224.28, 189.68], ["M9", 224.28, 191.28], ["M9", 224.28, 192.88], ["M9", 224.28, 194.48],  # pad at (223.78, 187.28)
  ["M9", 224.28, 230.08], ["M9", 224.28, 231.68], ["M9", 224.28, 233.28], ["M9", 224.28, 234.88], ["M9", 224.28, 236.48], ["M9", 224.28, 238.08], ["M9", 224.28, 239.68], ["M9", 224.28, 241.28], ["M9", 224.28, 242.88], ["M9", 224.28, 244.48],  # pad at (223.78, 237.28)
  ["M9", 267.48, 30.08], ["M9", 267.48, 31.68], ["M9", 267.48, 33.28], ["M9", 267.48, 34.88], ["M9", 267.48, 36.48], ["M9", 267.48, 38.08], ["M9", 267.48, 39.68], ["M9", 267.48, 41.28], ["M9", 267.48, 42.88], ["M9", 267.48, 44.48],  # pad at (273.78, 37.28)
  ["M9", 267.48, 80.08], ["M9", 267.48, 81.68], ["M9", 267.48, 83.28], ["M9", 267.48, 84.88], ["M9", 267.48, 86.48], ["M9", 267.48, 88.08], ["M9", 267.48, 89.68], ["M9", 267.48, 91.28], ["M9", 267.48, 92.88], ["M9", 267.48, 94.48],  # pad at (273.78, 87.28)
  ["M9", 267.48, 130.08], ["M9", 267.48, 131.68], ["M9", 267.48, 133.28], ["M9", 267.48, 134.88], ["M9", 267.48, 136.48], ["M9", 267.48, 138.08], ["M9", 267.48, 139.68], ["M9", 267.48, 141.28], ["M9", 267.48, 142.88], ["M9", 267.48, 144.48],  # pad at (273.78, 137.28)
  ["M9", 267.48, 180.08], ["M9", 267.48, 181.68], ["M9", 267.48, 183.28], ["M9", 267.48, 184.88], ["M9", 267.48, 186.48], ["M9", 267.48, 188.08], ["M9", 267.48, 189.68], ["M9", 267.48, 191.28], ["M9", 267.48, 192.88], ["M9", 267.48, 194.48],  # pad at (273.78, 187.28)
  ["M9", 267.48, 230.08], ["M9", 267.48, 231.68], ["M9", 267.48, 233.28], ["M9", 267.48, 234.88], ["M9", 267.48, 236.48], ["M9", 267.48, 238.08], ["M9", 267.48, 239.68], ["M9", 267.48, 241.28], ["M9", 267.48, 242.88], ["M9", 267.48, 244.48],  # pad at (273.78, 237.28)
]
sources.VSS = [
  ["M9", 48.28, 155.08], ["M9", 48.28, 156.68], ["M9", 48.28, 158.28], ["M9", 48.28, 159.88], ["M9", 48.28, 161.48], ["M9", 48.28, 163.08], ["M9", 48.28, 164.68], ["M9", 48.28, 166.28], ["M9", 48.28, 167.88], ["M9", 48.28, 169.48],  # pad at (48.78, 162.28)
  ["M9", 48.28, 205.08], ["M9", 48.28, 206.68], ["M9", 48.28, 208.28], ["M9", 48.28, 209.88], ["M9", 48.28, 211.48], ["M9", 48.28, 213.08], ["M9", 48.28, 214.68], ["M9", 48.28, 216.28], ["M9", 48.28, 217.88], ["M9", 48.28, 219.48],  # pad at (48.78, 212.28)
  ["M9", 48.28, 255.08], ["M9", 48.28, 256.68], ["M9", 48.28, 258.28], ["M9", 48.28, 259.88], ["M9", 48.28, 261.48], ["M9", 48.28, 263.08], ["M9", 48.28, 264.68], ["M9", 48.28, 266.28], ["M9", 48.28, 267.88], ["M9", 48.28, 269.48],  # pad at (48.78, 262.28)
  ["M9", 91.48, 155.08], ["M9", 91.48, 156.68], ["M9", 91.48, 158.28], ["M9", 91.48, 159.88], ["M9", 91.48, 161.48], ["M9", 91.48, 163.08], ["M9", 91.48, 164.68], ["M9", 91.48, 166.28], ["M9", 91.48, 167.88], ["M9", 91.48, 169.48],  # pad at (98.78, 162.28)
  ["M9", 91.48, 205.08], ["M9", 91.48, 206.68], ["M9", 91.48, 208.28], ["M9", 91.48, 209.88], ["M9", 91.48, 211.48], ["M9", 91.48, 213.08], ["M9", 91.48, 214.68], ["M9", 91.48, 216.28], ["M9", 91.48, 217.88], ["M9", 91.48, 219.48],  # pad at (98.78, 212.28)
  ["M9", 91.48, 255.08], ["M9", 91.48, 256.68], ["M9", 91.48, 258.28], ["M9", 91.48, 259.88], ["M9", 91.48, 261.48], ["M9", 91.48, 263.08], ["M9", 91.48, 264.68], ["M9", 91.48, 266.28], ["M9", 91.48, 267.88], ["M9", 91.48, 269.48],  # pad at (98.78, 262.28)
  ["M9", 156.28, 5.08], ["M9", 156.28, 6.68], ["M9", 156.28, 8.28], ["M9", 156.28, 9.88], ["M9", 156.28, 11.48], ["M9", 156.28, 13.08], ["M9", 156.28, 14.68], ["M9", 156.28, 16.28], ["M9", 156.28, 17.88], ["M9", 156.28, 19.48],  # pad at (148.78, 12.28)
  ["M9", 156.28, 55.08], ["M9", 156.28, 56.68], ["M9", 156.28, 58.28], ["M9", 156.28, 59.88], ["M9", 156.28, 61.48], ["M9", 156.28, 63.08], ["M9", 156.28, 64.68], ["M9", 156.28, 66.28], ["M9", 156.28, 67.88], ["M9", 156.28, 69.48],  # pad at (148.78, 62.28)
  ["M9", 156.28, 105.08], ["M9", 156.28, 106.68], ["M9", 156.28, 108.28], ["M9", 156.28, 109.88], ["M9", 156.28, 111.48], ["M9", 156.28, 113.08], ["M9", 156.28, 114.68], ["M9", 156.28, 116.28], ["M9", 156.28, 117.88], ["M9", 156.28, 119.48],  # pad at (148.78, 112.28)
  ["M9", 156.28, 155.08], ["M9", 156.28, 156.68], ["M9", 156.28, 158.28], ["M9", 156.28, 159.88], ["M9", 156.28, 161.48], ["M9", 156.28, 163.08], ["M9", 156.28, 164.68], ["M9", 156.28, 166.28], ["M9", 156.28, 167.88], ["M9", 156.28, 169.48],  # pad at (148.78, 162.28)
  ["M9", 156.28, 205.08], ["M9", 156.28, 206.68], ["M9", 156.28, 208.28], ["M9", 156.28, 209.88], ["M9", 156.28, 211.48], ["M9", 156.28, 213.08], ["M9", 156.28, 214.68], ["M9", 156.28, 216.28], ["M9", 156.28, 217.88], ["M9", 156.28, 219.48],  # pad at (148.78, 212.28)
  ["M9", 156.28, 255.08], ["M9", 156.28, 256.68], ["M9", 156.28, 258.28], ["M9", 156.28, 259.88], ["M9", 156.28, 261.48], ["M9", 156.28, 263.08], ["M9", 156.28, 264.68], ["M9", 156.28, 266.28], ["M9", 156.28, 267.88], ["M9", 156.28, 269.48],  # pad at (148.78, 262.28)
  ["M9", 199.48, 5.08], ["M9", 199.48, 6.68], ["M9", 199.48, 8.28], ["M9", 199.48, 9.88], ["M9", 199.48, 11.48], ["M9", 199.48, 13.08], ["M9", 199.48, 14.68], ["M9", 199.48, 16.28], ["M9", 199.48, 17.88], ["M9", 199.48, 19.48],  # pad at (198.78, 12.28)
  ["M9", 199.48, 55.08], ["M9", 199.48, 56.68], ["M9", 199.48, 58.28], ["M9", 199.48, 59.88], ["M9", 199.48, 61.48], ["M9", 199.48, 63.08], ["M9", 199.48, 64.68], ["M9", 199.48, 66.28], ["M9", 199.48, 67.88], ["M9", 199.48, 69.48],  # pad at (198.78, 62.28)
  ["M9", 199.48, 105.08], ["M9", 199.48, 106.68], ["M9", 199.48, 108.28], ["M9", 199.48, 109.88], ["M9", 199.48, 111.48], ["M9", 199.48, 113.08], ["M9", 199.48, 114.68], ["M9", 199.48, 116.28], ["M9", 199.48, 117.88], ["M9", 199.48, 119.48],  # pad at (198.78, 112.28)
  ["M9", 199.48, 155.08], ["M9", 199.48, 156.68], ["M9", 199.48, 158.28], ["M9", 199.48, 159.88], ["M9", 199.48, 161.48], ["M9", 199.48, 163.08], ["M9", 199.48, 164.68], ["M9", 199.48, 166.28], ["M9", 199.48, 167.88], ["M9", 199.48, 169.48],  # pad at (198.78, 162.28)
  ["M9", 199.48, 205.08], ["M9", 199.48, 206.68], ["M9", 199.48, 208.28], ["M9", 199.48, 209.88], ["M9", 199.48, 211.48], ["M9", 199.48, 213.08], ["M9", 199.48, 214.68], ["M9", 199.48, 216.28], ["M9", 199.48, 217.88], ["M9", 199.48, 219.48],  # pad at (198.78, 212.28)
  ["M9", 199.48, 255.08], ["M9", 199.48, 256.68], ["M9", 199.48, 258.28], ["M9", 199.48, 259.88], ["M9", 199.48, 261.48], ["M9", 199.48, 263.08], ["M9", 199.48, 264.68], ["M9", 199.48, 266.28], ["M9", 199.48, 267.88], ["M9", 199.48, 269.48],  # pad at (198.78, 262.28)
  ["M9", 242.68, 5.08], ["M9", 242.68, 6.68], ["M9", 242.68, 8.28], ["M9", 242.68, 9.88], ["M9", 242.68, 11.48], ["M9", 242.68, 13.08], ["M9", 242.68, 14.68], ["M9", 242.68, 16.28], ["M9", 242.68, 17.88], ["M9", 242.68, 19.48],  # pad at (248.78, 12.28)
  ["M9", 242.68, 55.08], ["M9", 242.68, 56.68], ["M9", 242.68, 58.28], ["M9", 242.68, 59.88], ["M9", 242.68, 61.48], ["M9", 242.68, 63.08], ["M9", 242.68, 64.68], ["M9", 242.68, 66.28], ["M9", 242.68, 67.88], ["M9", 242.68, 69.48],  # pad at (248.78, 62.28)
  ["M9", 242.68, 105.08], ["M9", 242.68, 106.68], ["M9", 242.68, 108.28], ["M9", 242.68, 109.88], ["M9", 242.68, 111.48], ["M9", 242.68, 113.08], ["M9", 242.68, 114.68], ["M9", 242.68, 116.28], ["M9", 242.68, 117.88], ["M9", 242.68, 119.48],  # pad at (248.78, 112.28)
  ["M9", 242.68, 155.08], ["M9", 242.68, 156.68], ["M9", 242.68, 158.28], ["M9", 242.68, 159.88], ["M9", 242.68, 161.48], ["M9", 242.68, 163.08], ["M9", 242.68, 164.68], ["M9", 242.68, 166.28], ["M9", 242.68, 167.88], ["M9", 242.68, 169.48],  # pad at (248.78, 162.28)
  ["M9", 242.68, 205.08], ["M9", 242.68, 206.68], ["M9", 242.68, 208.28], ["M9", 242.68, 209.88], ["M9", 242.68, 211.48], ["M9", 242.68, 213.08], ["M9", 242.68, 214.68], ["M9", 242.68, 216.28], ["M9", 242.68, 217.88], ["M9", 242.68, 219.48],  # pad at (248.78, 212.28)
  ["M9", 242.68, 255.08], ["M9", 242.68, 256.68], ["M9", 242.68, 258.28], ["M9", 242.68, 259.88], ["M9", 242.68, 261.48], ["M9", 242.68, 263.08], ["M9", 242.68, 264.68], ["M9", 242.68, 266.28], ["M9", 242.68, 267.88], ["M9", 242.68, 269.48],  # pad at (248.78, 262.28)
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
scheme = "other"
from = ["presetn"]
reason = "the APB reset pin goes straight to u_req, which synchronizes it into pclk and clk under its own sign-off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL ties the top's own scan_out bits low"
