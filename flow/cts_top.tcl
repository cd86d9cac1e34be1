set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(OUT)/place.odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
# clock wires estimated on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

# One tree takes the top's registers and the partitions' clock pins. Each pin counts with the
# insertion delay that its partition's view gives (max_clock_tree_path), so the request
# partition, whose own tree is the deepest, is fed first and sets the latency of the rest.
# The res strip is a column 133 um tall. Leaves that spanned it clocked its registers up to 58 ps
# apart at SS, so clusters are held to 40 um.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -apply_ndr none -sink_clustering_max_diameter 40

# port budgets against the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair takes out placement's buffers where it can, which leaves some long wires over the
# slew limit, so the limits are repaired before hold.
repair_timing -setup
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/cts_skew.rpt
set summary [open $reports/cts_summary.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1]
    puts $summary "$corner $delay\n$text"
  }
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_design_area >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt

write_db $::env(OUT)/cts.odb
