# Slew step of the top's last fixes (flow/eco_fix.tcl), on the routed and repaired top: larger drivers
# first (eco_slew.tcl, at the level's eco_slew_limit), then buffers on the nets that are still over it,
# with every other net held, as in eco_repair_top.tcl. A driver that is already the largest of its kind
# (u_bank0/fill_set[6] hangs on a CKINVDCx20 after the ECO of run 16) can only be helped by a buffer.
source [file join [file dirname [info script]] eco_slew.tcl]

set report [file join $::env(OUT) reports eco_fix_slew_left.rpt]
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
puts "eco_fix_slew: [llength $missing] nets still over the slew limit after the larger drivers"
if {[llength $missing] > 0} {
  set held {}
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[lsearch -exact $missing $net] >= 0} {
      # a net kept since placement (u_bank0's fill-stage wires) may be buffered now
      if {[$net isDoNotTouch]} {
        lappend kept $net
        $net setDoNotTouch 0
      }
    } elseif {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 5
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach net $kept {
    if {[$block findNet [$net getName]] ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
