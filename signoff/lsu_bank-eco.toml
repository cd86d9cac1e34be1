include = "signoff/lsu_bank.toml"

# The ECO revision: the base configuration on the patched sources and layouts, which eco/eco.mk passes
# as ECO_SIGNOFF_VARS. Neither ECO touches the bank: its layout is a copy of the base one, so the frozen
# table compares netlists (a layout cannot be compared with itself).
[frozen]
start = "build/flow/lsu_bank/final.v"
keep = ["ports", "netlist"]
reason = "the bank's routed layout is frozen"
