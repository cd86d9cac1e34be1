# Repair of the routed top. Slew misses are taken first by larger drivers (eco_slew.tcl). A full
# repair_design here found 512 long wires on the routed top and put 759 buffers on 540 nets, which cost
# 52 ps of setup, left 28 pins over the limit on its own buffers and 20 router violations at u_req's
# lower edge. What the larger drivers leave is buffered net by net: every other net is held while
# repair_design runs. The nets from u_req to u_bank3 are kept without buffers while the top is placed;
# those that still miss lose that mark here, so that they can be buffered in the channels they cross.
source [file join [file dirname [info script]] eco_slew.tcl]

set report [file join $::env(OUT) reports eco_slew_left.rpt]
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set block [ord::get_db_block]
set missing {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {$net ne "NULL" && [lsearch -exact $missing $net] < 0} {
    lappend missing $net
  }
}
puts "eco_repair_top: [llength $missing] nets still over the slew limit after the larger drivers"
if {[llength $missing] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    if {[lsearch -exact $missing $net] < 0} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach net $missing {
    $net setDoNotTouch 0
  }
  repair_design -slew_margin 5
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Hold keeps 15 ps in hand, because sign-off read up to 13 ps less hold than the flow at the fill
# strip's registers behind u_req.
repair_timing -setup -setup_margin 5 -few_cells -skip_cell_moves -skip_vt_swap -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -hold_missed_only
