include = "signoff/hudson_lsu.toml"

# The ECO revision: the base configuration on the patched sources and layouts, which eco/eco.mk passes
# as ECO_SIGNOFF_VARS. Both ECOs lie inside the request partition, so the top's own layout is the
# base one, and only its GDS takes the patched partition.
[frozen]
start = "build/flow/hudson_lsu/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top's routed layout is frozen"
