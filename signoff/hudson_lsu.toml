include = "signoff/hudson_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hudson_lsu/hudson_lsu.v"
def = "build/flow/hudson_lsu/final.def"
gds = "build/flow/hudson_lsu/hudson_lsu.gds"

[power]
# 16 um bump pads, VDD at (23.78, 22.67) in 50 um steps and VSS moved 25 um in x and y.
# The points tile the M9 straps under each pad. Written by scripts/top_power_sources.py, which --check compares.
sources.VDD = [
  ["M9", 29.88, 165.47], ["M9", 29.88, 167.07], ["M9", 29.88, 168.67], ["M9", 29.88, 170.27], ["M9", 29.88, 171.87], ["M9", 29.88, 173.47], ["M9", 29.88, 175.07], ["M9", 29.88, 176.67], ["M9", 29.88, 178.27], ["M9", 29.88, 179.87],  # pad at (23.78, 172.67)
  ["M9", 29.88, 215.47], ["M9", 29.88, 217.07], ["M9", 29.88, 218.67], ["M9", 29.88, 220.27], ["M9", 29.88, 221.87], ["M9", 29.88, 223.47], ["M9", 29.88, 225.07], ["M9", 29.88, 226.67], ["M9", 29.88, 228.27], ["M9", 29.88, 229.87],  # pad at (23.78, 222.67)
  ["M9", 73.08, 165.47], ["M9", 73.08, 167.07], ["M9", 73.08, 168.67], ["M9", 73.08, 170.27], ["M9", 73.08, 171.87], ["M9", 73.08, 173.47], ["M9", 73.08, 175.07], ["M9", 73.08, 176.67], ["M9", 73.08, 178.27], ["M9", 73.08, 179.87],  # pad at (73.78, 172.67)
  ["M9", 73.08, 215.47], ["M9", 73.08, 217.07], ["M9", 73.08, 218.67], ["M9", 73.08, 220.27], ["M9", 73.08, 221.87], ["M9", 73.08, 223.47], ["M9", 73.08, 225.07], ["M9", 73.08, 226.67], ["M9", 73.08, 228.27], ["M9", 73.08, 229.87],  # pad at (73.78, 222.67)
  ["M9", 116.28, 165.47], ["M9", 116.28, 167.07], ["M9", 116.28, 168.67], ["M9", 116.28, 170.27], ["M9", 116.28, 171.87], ["M9", 116.28, 173.47], ["M9", 116.28, 175.07], ["M9", 116.28, 176.67], ["M9", 116.28, 178.27], ["M9", 116.28, 179.87],  # pad at (123.78, 172.67)
  ["M9", 116.28, 215.47], ["M9", 116.28, 217.07], ["M9", 116.28, 218.67], ["M9", 116.28, 220.27], ["M9", 116.28, 221.87], ["M9", 116.28, 223.47], ["M9", 116.28, 225.07], ["M9", 116.28, 226.67], ["M9", 116.28, 228.27], ["M9", 116.28, 229.87],  # pad at (123.78, 222.67)
  ["M9", 181.08, 15.47], ["M9", 181.08, 17.07], ["M9", 181.08, 18.67], ["M9", 181.08, 20.27], ["M9", 181.08, 21.87], ["M9", 181.08, 23.47], ["M9", 181.08, 25.07], ["M9", 181.08, 26.67], ["M9", 181.08, 28.27], ["M9", 181.08, 29.87],  # pad at (173.78, 22.67)
  ["M9", 181.08, 65.47], ["M9", 181.08, 67.07], ["M9", 181.08, 68.67], ["M9", 181.08, 70.27], ["M9", 181.08, 71.87], ["M9", 181.08, 73.47], ["M9", 181.08, 75.07], ["M9", 181.08, 76.67], ["M9", 181.08, 78.27], ["M9", 181.08, 79.87],  # pad at (173.78, 72.67)
  ["M9", 181.08, 115.47], ["M9", 181.08, 117.07], ["M9", 181.08, 118.67], ["M9", 181.08, 120.27], ["M9", 181.08, 121.87], ["M9", 181.08, 123.47], ["M9", 181.08, 125.07], ["M9", 181.08, 126.67], ["M9", 181.08, 128.27], ["M9", 181.08, 129.87],  # pad at (173.78, 122.67)
  ["M9", 181.08, 165.47], ["M9", 181.08, 167.07], ["M9", 181.08, 168.67], ["M9", 181.08, 170.27], ["M9", 181.08, 171.87], ["M9", 181.08, 173.47], ["M9", 181.08, 175.07], ["M9", 181.08, 176.67], ["M9", 181.08, 178.27], ["M9", 181.08, 179.87],  # pad at (173.78, 172.67)
  ["M9", 181.08, 215.47], ["M9", 181.08, 217.07], ["M9", 181.08, 218.67], ["M9", 181.08, 220.27], ["M9", 181.08, 221.87], ["M9", 181.08, 223.47], ["M9", 181.08, 225.07], ["M9", 181.08, 226.67], ["M9", 181.08, 228.27], ["M9", 181.08, 229.87],  # pad at (173.78, 222.67)
  ["M9", 224.28, 15.47], ["M9", 224.28, 17.07], ["M9", 224.28, 18.67], ["M9", 224.28, 20.27], ["M9", 224.28, 21.87], ["M9", 224.28, 23.47], ["M9", 224.28, 25.07], ["M9", 224.28, 26.67], ["M9", 224.28, 28.27], ["M9", 224.28, 29.87],  # pad at (223.78, 22.67)
  ["M9", 224.28, 65.47], ["M9", 224.28, 67.07], ["M9", 224.28, 68.67], ["M9", 224.28, 70.27], ["M9", 224.28, 71.87], ["M9", 224.28, 73.47], ["M9", 224.28, 75.07], ["M9", 224.28, 76.67], ["M9", 224.28, 78.27], ["M9", 224.28, 79.87],  # pad at (223.78, 72.67)
  ["M9", 224.28, 115.47], ["M9", 224.28, 117.07], ["M9", 224.28, 118.67], ["M9", 224.28, 120.27], ["M9", 224.28, 121.87], ["M9", 224.28, 123.47], ["M9", 224.28, 125.07], ["M9", 224.28, 126.67], ["M9", 224.28, 128.27], ["M9", 224.28, 129.87],  # pad at (223.78, 122.67)
  ["M9", 224.28, 165.47], ["M9", 224.28, 167.07], ["M9", 224.28, 168.67], ["M9", 224.28, 170.27], ["M9", 224.28, 171.87], ["M9", 224.28, 173.47], ["M9", 224.28, 175.07], ["M9", 224.28, 176.67], ["M9", 224.28, 178.27], ["M9", 224.28, 179.87],  # pad at (223.78, 172.67)
  ["M9", 224.28, 215.47], ["M9", 224.28, 217.07], ["M9", 224.28, 218.67], ["M9", 224.28, 220.27], ["M9", 224.28, 221.87], ["M9", 224.28, 223.47], ["M9", 224.28, 225.07], ["M9", 224.28, 226.67], ["M9", 224.28, 228.27], ["M9", 224.28, 229.87],  # pad at (223.78, 222.67)
  ["M9", 267.48, 15.47], ["M9", 267.48, 17.07], ["M9", 267.48, 18.67], ["M9", 267.48, 20.27], ["M9", 267.48, 21.87], ["M9", 267.48, 23.47], ["M9", 267.48, 25.07], ["M9", 267.48, 26.67], ["M9", 267.48, 28.27], ["M9", 267.48, 29.87],  # pad at (273.78, 22.67)
  ["M9", 267.48, 65.47], ["M9", 267.48, 67.07], ["M9", 267.48, 68.67], ["M9", 267.48, 70.27], ["M9", 267.48, 71.87], ["M9", 267.48, 73.47], ["M9", 267.48, 75.07], ["M9", 267.48, 76.67], ["M9", 267.48, 78.27], ["M9", 267.48, 79.87],  # pad at (273.78, 72.67)
  ["M9", 267.48, 115.47], ["M9", 267.48, 117.07], ["M9", 267.48, 118.67], ["M9", 267.48, 120.27], ["M9", 267.48, 121.87], ["M9", 267.48, 123.47], ["M9", 267.48, 125.07], ["M9", 267.48, 126.67], ["M9", 267.48, 128.27], ["M9", 267.48, 129.87],  # pad at (273.78, 122.67)
  ["M9", 267.48, 165.47], ["M9", 267.48, 167.07], ["M9", 267.48, 168.67], ["M9", 267.48, 170.27], ["M9", 267.48, 171.87], ["M9", 267.48, 173.47], ["M9", 267.48, 175.07], ["M9", 267.48, 176.67], ["M9", 267.48, 178.27], ["M9", 267.48, 179.87],  # pad at (273.78, 172.67)
  ["M9", 267.48, 215.47], ["M9", 267.48, 217.07], ["M9", 267.48, 218.67], ["M9", 267.48, 220.27], ["M9", 267.48, 221.87], ["M9", 267.48, 223.47], ["M9", 267.48, 225.07], ["M9", 267.48, 226.67], ["M9", 267.48, 228.27], ["M9", 267.48, 229.87],  # pad at (273.78, 222.67)
]
sources.VSS = [
  ["M9", 48.28, 140.47], ["M9", 48.28, 142.07], ["M9", 48.28, 143.67], ["M9", 48.28, 145.27], ["M9", 48.28, 146.87], ["M9", 48.28, 148.47], ["M9", 48.28, 150.07], ["M9", 48.28, 151.67], ["M9", 48.28, 153.27], ["M9", 48.28, 154.87],  # pad at (48.78, 147.67)
  ["M9", 48.28, 190.47], ["M9", 48.28, 192.07], ["M9", 48.28, 193.67], ["M9", 48.28, 195.27], ["M9", 48.28, 196.87], ["M9", 48.28, 198.47], ["M9", 48.28, 200.07], ["M9", 48.28, 201.67], ["M9", 48.28, 203.27], ["M9", 48.28, 204.87],  # pad at (48.78, 197.67)
  ["M9", 48.28, 240.47], ["M9", 48.28, 242.07], ["M9", 48.28, 243.67], ["M9", 48.28, 245.27], ["M9", 48.28, 246.87], ["M9", 48.28, 248.47], ["M9", 48.28, 250.07], ["M9", 48.28, 251.67], ["M9", 48.28, 253.27], ["M9", 48.28, 254.87],  # pad at (48.78, 247.67)
  ["M9", 91.48, 140.47], ["M9", 91.48, 142.07], ["M9", 91.48, 143.67], ["M9", 91.48, 145.27], ["M9", 91.48, 146.87], ["M9", 91.48, 148.47], ["M9", 91.48, 150.07], ["M9", 91.48, 151.67], ["M9", 91.48, 153.27], ["M9", 91.48, 154.87],  # pad at (98.78, 147.67)
  ["M9", 91.48, 190.47], ["M9", 91.48, 192.07], ["M9", 91.48, 193.67], ["M9", 91.48, 195.27], ["M9", 91.48, 196.87], ["M9", 91.48, 198.47], ["M9", 91.48, 200.07], ["M9", 91.48, 201.67], ["M9", 91.48, 203.27], ["M9", 91.48, 204.87],  # pad at (98.78, 197.67)
  ["M9", 91.48, 240.47], ["M9", 91.48, 242.07], ["M9", 91.48, 243.67], ["M9", 91.48, 245.27], ["M9", 91.48, 246.87], ["M9", 91.48, 248.47], ["M9", 91.48, 250.07], ["M9", 91.48, 251.67], ["M9", 91.48, 253.27], ["M9", 91.48, 254.87],  # pad at (98.78, 247.67)
  ["M9", 156.28, 40.47], ["M9", 156.28, 42.07], ["M9", 156.28, 43.67], ["M9", 156.28, 45.27], ["M9", 156.28, 46.87], ["M9", 156.28, 48.47], ["M9", 156.28, 50.07], ["M9", 156.28, 51.67], ["M9", 156.28, 53.27], ["M9", 156.28, 54.87],  # pad at (148.78, 47.67)
  ["M9", 156.28, 90.47], ["M9", 156.28, 92.07], ["M9", 156.28, 93.67], ["M9", 156.28, 95.27], ["M9", 156.28, 96.87], ["M9", 156.28, 98.47], ["M9", 156.28, 100.07], ["M9", 156.28, 101.67], ["M9", 156.28, 103.27], ["M9", 156.28, 104.87],  # pad at (148.78, 97.67)
  ["M9", 156.28, 140.47], ["M9", 156.28, 142.07], ["M9", 156.28, 143.67], ["M9", 156.28, 145.27], ["M9", 156.28, 146.87], ["M9", 156.28, 148.47], ["M9", 156.28, 150.07], ["M9", 156.28, 151.67], ["M9", 156.28, 153.27], ["M9", 156.28, 154.87],  # pad at (148.78, 147.67)
  ["M9", 156.28, 190.47], ["M9", 156.28, 192.07], ["M9", 156.28, 193.67], ["M9", 156.28, 195.27], ["M9", 156.28, 196.87], ["M9", 156.28, 198.47], ["M9", 156.28, 200.07], ["M9", 156.28, 201.67], ["M9", 156.28, 203.27], ["M9", 156.28, 204.87],  # pad at (148.78, 197.67)
  ["M9", 156.28, 240.47], ["M9", 156.28, 242.07], ["M9", 156.28, 243.67], ["M9", 156.28, 245.27], ["M9", 156.28, 246.87], ["M9", 156.28, 248.47], ["M9", 156.28, 250.07], ["M9", 156.28, 251.67], ["M9", 156.28, 253.27], ["M9", 156.28, 254.87],  # pad at (148.78, 247.67)
  ["M9", 199.48, 40.47], ["M9", 199.48, 42.07], ["M9", 199.48, 43.67], ["M9", 199.48, 45.27], ["M9", 199.48, 46.87], ["M9", 199.48, 48.47], ["M9", 199.48, 50.07], ["M9", 199.48, 51.67], ["M9", 199.48, 53.27], ["M9", 199.48, 54.87],  # pad at (198.78, 47.67)
  ["M9", 199.48, 90.47], ["M9", 199.48, 92.07], ["M9", 199.48, 93.67], ["M9", 199.48, 95.27], ["M9", 199.48, 96.87], ["M9", 199.48, 98.47], ["M9", 199.48, 100.07], ["M9", 199.48, 101.67], ["M9", 199.48, 103.27], ["M9", 199.48, 104.87],  # pad at (198.78, 97.67)
  ["M9", 199.48, 140.47], ["M9", 199.48, 142.07], ["M9", 199.48, 143.67], ["M9", 199.48, 145.27], ["M9", 199.48, 146.87], ["M9", 199.48, 148.47], ["M9", 199.48, 150.07], ["M9", 199.48, 151.67], ["M9", 199.48, 153.27], ["M9", 199.48, 154.87],  # pad at (198.78, 147.67)
  ["M9", 199.48, 190.47], ["M9", 199.48, 192.07], ["M9", 199.48, 193.67], ["M9", 199.48, 195.27], ["M9", 199.48, 196.87], ["M9", 199.48, 198.47], ["M9", 199.48, 200.07], ["M9", 199.48, 201.67], ["M9", 199.48, 203.27], ["M9", 199.48, 204.87],  # pad at (198.78, 197.67)
  ["M9", 199.48, 240.47], ["M9", 199.48, 242.07], ["M9", 199.48, 243.67], ["M9", 199.48, 245.27], ["M9", 199.48, 246.87], ["M9", 199.48, 248.47], ["M9", 199.48, 250.07], ["M9", 199.48, 251.67], ["M9", 199.48, 253.27], ["M9", 199.48, 254.87],  # pad at (198.78, 247.67)
  ["M9", 242.68, 40.47], ["M9", 242.68, 42.07], ["M9", 242.68, 43.67], ["M9", 242.68, 45.27], ["M9", 242.68, 46.87], ["M9", 242.68, 48.47], ["M9", 242.68, 50.07], ["M9", 242.68, 51.67], ["M9", 242.68, 53.27], ["M9", 242.68, 54.87],  # pad at (248.78, 47.67)
  ["M9", 242.68, 90.47], ["M9", 242.68, 92.07], ["M9", 242.68, 93.67], ["M9", 242.68, 95.27], ["M9", 242.68, 96.87], ["M9", 242.68, 98.47], ["M9", 242.68, 100.07], ["M9", 242.68, 101.67], ["M9", 242.68, 103.27], ["M9", 242.68, 104.87],  # pad at (248.78, 97.67)
  ["M9", 242.68, 140.47], ["M9", 242.68, 142.07], ["M9", 242.68, 143.67], ["M9", 242.68, 145.27], ["M9", 242.68, 146.87], ["M9", 242.68, 148.47], ["M9", 242.68, 150.07], ["M9", 242.68, 151.67], ["M9", 242.68, 153.27], ["M9", 242.68, 154.87],  # pad at (248.78, 147.67)
  ["M9", 242.68, 190.47], ["M9", 242.68, 192.07], ["M9", 242.68, 193.67], ["M9", 242.68, 195.27], ["M9", 242.68, 196.87], ["M9", 242.68, 198.47], ["M9", 242.68, 200.07], ["M9", 242.68, 201.67], ["M9", 242.68, 203.27], ["M9", 242.68, 204.87],  # pad at (248.78, 197.67)
  ["M9", 242.68, 240.47], ["M9", 242.68, 242.07], ["M9", 242.68, 243.67], ["M9", 242.68, 245.27], ["M9", 242.68, 246.87], ["M9", 242.68, 248.47], ["M9", 242.68, 250.07], ["M9", 242.68, 251.67], ["M9", 242.68, 253.27], ["M9", 242.68, 254.87],  # pad at (248.78, 247.67)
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
