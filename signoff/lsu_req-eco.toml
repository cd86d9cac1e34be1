include = "signoff/lsu_req.toml"

# The ECO revision: the base configuration on the patched sources and layouts, which eco/eco.mk passes
# as ECO_SIGNOFF_VARS. Its patch leaves every base cell, pin and clock buffer in place.
[frozen]
start = "build/flow/lsu_req/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_slots.store_wait*", "u_slots.store_turn*", "u_apb.one_slot_reg*", "u_apb.u_one_slot_sync*"]
reason = "the ECO's new flops join existing clock leaves"

# two ECOs of at most 200 added and 500 moved cells each; scripts/eco_count.py counts each ECO alone
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 500
