# Repair of the routed top. The nets from u_req to u_bank3 are kept without buffers while the top is
# placed; those whose routed wires miss the slew limit lose that mark here, so that repair_design can
# buffer them in the channels they cross. Hold keeps 20 ps in hand, because sign-off read up to 13 ps
# less hold than the flow at the fill strip's registers behind u_req.
set report [file join $::env(OUT) reports eco_slew.rpt]
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set released 0
foreach line $lines {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "eco_repair_top: $released kept nets with slew misses released for repair"

repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -few_cells -skip_cell_moves -skip_vt_swap -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 20 -max_buffer_percent 5 -hold_missed_only
