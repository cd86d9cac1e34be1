# Slew misses on a routed layout, cured by larger drivers only: each round reads the violators, and
# the buffer or inverter that drives each of them is swapped for one two steps larger. A driver of
# another kind, or inside a hardened block, is left as it is.
# A level may ask for a tighter limit here (eco_slew_limit, in the constraints' time unit), where
# sign-off's extraction reads slews a little higher than the flow's; it holds for the rest of the session.
if {[info exists eco_slew_limit]} {
  set_max_transition $eco_slew_limit [current_design]
}
set drive_steps {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
for {set round 1} {$round <= 3} {incr round} {
  set report [file join $::env(OUT) reports eco_slew_$round.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set instance [get_property $driver full_name]
      set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
      if {[lsearch -exact $drivers $instance] < 0} {
        lappend drivers $instance
      }
    }
  }
  if {[llength $drivers] == 0} {
    break
  }
  set resized 0
  foreach instance $drivers {
    set master [get_property [get_cells $instance] ref_name]
    if {![regexp {^(BUF|INV)x([0-9]+f?)(_ASAP7_.*)$} $master -> kind drive suffix]} {
      continue
    }
    set steps [dict get $drive_steps $kind]
    set index [lsearch -exact $steps $drive]
    foreach larger [lrange $steps [expr {$index + 2}] end] {
      if {[[ord::get_db] findMaster ${kind}x$larger$suffix] ne "NULL"} {
        # a port buffer that the level keeps is kept, only larger
        set db_inst [[ord::get_db_block] findInst $instance]
        set kept [expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}]
        if {$kept} {
          $db_inst setDoNotTouch 0
        }
        replace_cell $instance ${kind}x$larger$suffix
        if {$kept} {
          $db_inst setDoNotTouch 1
        }
        incr resized
        break
      }
    }
  }
  puts "eco_slew: round $round, [llength $drivers] drivers of slew misses, $resized made larger"
  if {$resized == 0} {
    break
  }
}

