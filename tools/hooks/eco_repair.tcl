# Repair on a routed layout. The router's own repair sizes every cell for slack and area unless told
# otherwise, which on the request partition resized 16,552 cells and rerouted 14,767 nets. Here setup is
# taken first by threshold swaps, which keep every pin and wire, and only then by -few_cells on failing
# paths without cell moves. Buffer removal is left out, so that every port
# keeps its buffer.

# Slew misses are cured by larger drivers only. repair_design buffers them instead, and on the request
# strip its 43 buffers in the crowded middle cost 40 ps and left the detailed route open.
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
        replace_cell $instance ${kind}x$larger$suffix
        incr resized
        break
      }
    }
  }
  puts "eco_repair: round $round, [llength $drivers] drivers of slew misses, $resized made larger"
  if {$resized == 0} {
    break
  }
}

repair_timing -setup -setup_margin 5 -sequence vt_swap
repair_timing -setup -setup_margin 5 -few_cells -skip_cell_moves -skip_vt_swap -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -hold_missed_only
