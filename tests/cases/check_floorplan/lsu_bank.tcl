# settings that break the specification: a looser utilization and one layer too many
set die_area [list 0 0 134.784 60.48]
set core_area [list 1.08 1.08 133.704 59.4]
set utilization_target 40
set place_density 0.58
set min_routing_layer M2
set max_routing_layer M7
set scan_chains 16
