include = "signoff/hudson_lsu.toml"

# The ECO revision: the base configuration on the patched sources and layouts, which eco/eco.mk passes
# as ECO_SIGNOFF_VARS. Both ECOs lie inside the request partition, so the top's own layout is the
# base one, and only its GDS takes the patched partition. Its layout is a copy of the base one, so the
# frozen table compares netlists (a layout cannot be compared with itself).
[frozen]
start = "build/flow/hudson_lsu/final.v"
keep = ["ports", "netlist"]
reason = "the top's routed layout is frozen"
