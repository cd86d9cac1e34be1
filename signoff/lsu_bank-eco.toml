include = "signoff/lsu_bank.toml"

# The ECO revision: the base configuration on the patched sources and layouts, which eco/eco.mk passes
# as ECO_SIGNOFF_VARS. Neither ECO touches the bank, so its layout is the base one.
[frozen]
start = "build/flow/lsu_bank/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the bank's routed layout is frozen"
