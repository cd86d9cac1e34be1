include = "signoff/hudson_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hudson_lsu/hudson_lsu.v"
def = "build/flow/hudson_lsu/place.def"
gds = "build/flow/hudson_lsu/hudson_lsu.gds"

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

# memories inside the banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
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
