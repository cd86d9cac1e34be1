set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(OUT)/floorplan.odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# repairs keep to rising-edge scan flops and away from the weakest drives
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

global_placement -timing_driven -density $place_density -random_seed 1
source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at every port that switches, as the partition's electrical rules ask
buffer_ports -inputs -outputs

# A level whose setup repair took input buffers into the logic it rebuilt keeps them as they are: each
# input net that meets one buffer or inverter alone.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set port_cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV)x} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend port_cells [[lindex $iterms 0] getInst]
    }
  }
  foreach inst $port_cells {
    $inst setDoNotTouch 1
  }
  puts "place: [llength $port_cells] input buffers kept"
}

estimate_parasitics -placement
repair_design

# repair puts its buffers on the nets' straight paths, across the top's notch too, so they
# are legalized before the reports
detailed_placement
estimate_parasitics -placement

# setup repair on the legal placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt

# density in 10 um bins: placed cell area over row area
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set right [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    set key "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]"
    if {![info exists row_area($key)]} {
      set row_area($key) 0.0
    }
    set row_area($key) [expr {$row_area($key) + double($right - $x) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + double([$box dx]) * [$box dy]}]
}
set bins {}
foreach key [array names row_area] {
  if {$row_area($key) < 0.25 * $bin * $bin || ![info exists cell_area($key)]} {
    continue
  }
  lassign [split $key ,] column line
  lappend bins [list [expr {$cell_area($key) / $row_area($key)}] [expr {$column * 10}] [expr {$line * 10}]]
}
set report [open $reports/place_density.rpt w]
puts $report "densest 10 um bins (placed cell area over row area), lower left corner in um"
foreach entry [lrange [lsort -real -decreasing -index 0 $bins] 0 9] {
  lassign $entry density x y
  puts $report [format "%5.1f%%  x %6.1f  y %6.1f" [expr {100 * $density}] $x $y]
}
close $report

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
