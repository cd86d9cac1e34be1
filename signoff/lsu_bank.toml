include = "signoff/lsu_bank.limits.toml"
name = "lsu_bank-$revision"
design = "$source/designs/lsu_bank.json"

[files]
synth = "build/synth/lsu_bank/lsu_bank.v"
def = "build/flow/lsu_bank/final.def"
gds = "build/flow/lsu_bank/lsu_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_bank.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lsu_bank.sdc", "constraints/port_drivers.sdc"]
vars = { LSU_MODE = "shift" }

# port budgets of the partition, derived in the constraints' budget table
[[timing.port]]
name = ["rel*", "ok_in*", "rst_n", "bank_id*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ok_out*"]
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# The memories' Liberty is the kit's with zero internal energy and leakage, written by
# scripts/sram_power_views.py, so macro_mw under [power] is each one's whole power. Its tables
# are the kit's typical ones, and it stays the only timing view.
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

[[allow]]
what = "unread_input"
names = ["slot_bus[36]", "slot_bus[37]", "slot_bus[215]", "slot_bus[216]", "slot_bus[394]", "slot_bus[395]", "slot_bus[573]", "slot_bus[574]", "slot_bus[752]", "slot_bus[753]", "slot_bus[931]", "slot_bus[932]", "slot_bus[1110]", "slot_bus[1111]", "slot_bus[1289]", "slot_bus[1290]"]
reason = "a slot's row in this bank is row1 only when row0 lies elsewhere, so the bank bits of row1 are never read (names for 8 slots)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL ties scan_out low"

# The ECO revision's runs set these to its own sources and layouts (eco/eco.mk, ECO_SIGNOFF_VARS).
[vars]
revision = "base"
source = "."
synth = "build/synth"
layout = "build/flow"
