include = "signoff/lsu_req.limits.toml"
name = "lsu_req-$revision"
design = "$source/designs/lsu_req.json"
# The constraint audit walks the strip's 5,100 ports one at a time: 32 minutes in run 20, but 20 to 46
# ports a minute under load in run 19, where the default time-out stopped it.
patience = 5

[files]
synth = "$synth/lsu_req/lsu_req.v"
def = "$layout/lsu_req/final.def"
gds = "$layout/lsu_req/lsu_req.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_req.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lsu_req.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "shift" }

# port budgets of the partition, derived in the constraints' budget table
[[timing.port]]
name = ["apb_*"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["req_*", "rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rel_bank*", "rel_replay*"]
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["slot_bus_0*", "slot_bus_1*", "slot_new_0*", "slot_new_1*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["slot_bus_2*", "slot_new_2*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["bank_ready*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1*]", "apb_pwdata[2*]", "apb_pwdata[3*]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]"]
reason = "CTRL keeps COUNT_EN, and ONE_SLOT in the ECO revision, and writes to its reserved bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL ties scan_out low"

[[retimed]]
registers = ["u_lanes.*"]
reason = "synthesis rewrites the next-state logic of 45 lane registers (the pending flags and missing-line bits, which hold equal values from reset on) so that the register match fails; the equiv check proves the final netlist equal to the RTL"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin is synchronized as data into pclk before any register reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_reset_sync.stage1"]
reason = "the core reset, already synchronized to clk, is synchronized again into pclk, where STATUS and the counter reads follow it"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_apb.snapshot_ack"]
reason = "core ready and the counter acknowledge reach pclk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_apb_reset_sync.stage2", "u_apb.ask", "u_apb.*_reg"]
reason = "the synchronized APB reset, the counter request, COUNT_EN and the ECO revision's ONE_SLOT reach clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ask_misses"]
reason = "pclk holds the counter select while the request is high, and clk loads the snapshot only after its synchronized copy of the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
reason = "clk holds the snapshot until the request falls, and pclk reads it only after its synchronized copy of the acknowledge"

# the bank's memories, simulated when the top's testbench runs around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The ECO revision's runs set these to its own sources and layouts (eco/eco.mk, ECO_SIGNOFF_VARS).
[vars]
revision = "base"
source = "."
synth = "build/synth"
layout = "build/flow"
