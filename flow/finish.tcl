set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

# the routed layout, or its timing repair where the level has that stage
if {[info exists ::env(FINISH_FROM)]} {
  read_db $::env(OUT)/$::env(FINISH_FROM).odb
} else {
  read_db $::env(OUT)/route.odb
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set reports $::env(OUT)/reports
file mkdir $reports

# Fill every gap in the rows. Decap cells are left out because, placed after routing, they can
# break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(OUT)/final.v

# reports on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# parasitics for the timing views and flat timing
# The kit's extraction rules have one corner, so the three files hold the same extraction.
foreach name {ss tt ff} {
  write_spef $::env(OUT)/$::env(LEVEL)_$name.spef
}

drt::check_drc -output_file $reports/final_drc.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/final_skew.rpt
set summary [open $reports/final_summary.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1]
    puts $summary "$corner $delay\n$text"
  }
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_design_area >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
