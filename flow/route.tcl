set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

# M1 carries cell pins only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $::env(OUT)/reports
file mkdir $reports

# global route; any overflow stops the stage here, unless the level lets it through for a first pass
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
} elseif {[info exists route_last_pass] && $route_last_pass} {
  # The router stops its extra iterations with a few edges still short and gives up, but let
  # through it finishes them. Any congested edge it then reports still stops the stage.
  file delete $reports/congestion.rpt
  global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
  if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
    error "route: global route left congested edges, see $reports/congestion.rpt"
  }
} else {
  global_route -congestion_report_file $reports/congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt

# Repair on the routed wires, where a level allows it. Long nets take detours that placement's
# estimate did not see, and their buffers are left driving twice the load they were sized for.
if {![info exists route_repair]} {
  set route_repair 1
}
if {$route_repair eq "sizes"} {
# Drivers sized again for the routed wires, with no new buffers, where buffers would land in the
# crowded rows. The repair command comes from the tool settings (ROUTE_REPAIR), since how many cells
# a repair changes depends on the tool.
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) ne ""} {
  source $::env(ROUTE_REPAIR)
} else {
  repair_timing -setup -skip_buffering -setup_margin $route_setup_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt
} elseif {$route_repair} {
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt
}

# The kit has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $reports/antenna.rpt

set droute_args {}
if {[info exists droute_end_iter]} {
  set droute_args [list -droute_end_iter $droute_end_iter]
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}$droute_args

write_db $::env(OUT)/route.odb
