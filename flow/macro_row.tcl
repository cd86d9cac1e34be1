# macros in one row along the north edge of the core, R0, each with a pin channel on its west
# side and the last one flush with the east edge

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right core_top

set row {}
set taken {}
foreach {master_name count} $macro_row {
  set candidates {}
  foreach cell [get_cells -quiet -filter "ref_name == $master_name"] {
    set inst [get_full_name $cell]
    if {[lsearch -exact $taken $inst] < 0} {
      lappend candidates $inst
    }
  }
  set candidates [lsort -dictionary $candidates]
  if {[llength $candidates] < $count} {
    error "macro_row: [llength $candidates] instances of $master_name left, $count wanted"
  }
  foreach inst [lrange $candidates 0 [expr {$count - 1}]] {
    lappend row $inst
    lappend taken $inst
  }
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {$all_macros != [llength $row]} {
  error "macro_row: the design has $all_macros macros, the row takes [llength $row]"
}

set row_width 0
foreach inst $row {
  set row_width [expr {$row_width + [[[$block findInst $inst] getMaster] getWidth] / double($dbu)}]
}
set macro_channel [snap_down [expr {($core_right - $core_left - $row_width) / [llength $row]}] 0.054]
if {$macro_channel < 2.0} {
  error "macro_row: pin channels of $macro_channel um are too narrow"
}

set x $core_right
foreach inst [lreverse $row] {
  set master [[$block findInst $inst] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [um [expr {$x - $width}]]
  set y [snap_down [expr {$core_top - $height}] 0.048]
  # The west edge goes 12 nm past an M5 track (pitch 48 nm). A track further inside the pins
  # puts the via's M4 enclosure against the SRAM's own M4 supply bars, 48 nm from the edge.
  set x [snap_up [expr {$x - 0.047}] 0.048 0.012]
  place_macro -macro_name $inst -location [list $x $y] -orientation R0 -exact
  [$block findInst $inst] setPlacementStatus FIRM
  set x [um [expr {$x - $macro_channel}]]
}
puts "macro_row: [llength $row] macros, pin channels of $macro_channel um"
