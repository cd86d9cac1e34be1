# targets of the specification
set utilization_targets [dict create lsu_bank 46 lsu_req 52]
set utilization_tolerance 2.0
set channel_limit 12.0

# area of the core polygon, in um2, from a flat list of corners or two opposite corners
proc core_area_um2 {core_area} {
  set points {}
  foreach {x y} $core_area {
    lappend points [list $x $y]
  }
  if {[llength $points] == 2} {
    lassign $core_area x1 y1 x2 y2
    set points [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2] [list $x1 $y2]]
  }
  set twice 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] xb yb
    set twice [expr {$twice + $xa * $yb - $xb * $ya}]
  }
  return [expr {abs($twice) / 2.0}]
}

# fill and decap, which utilization leaves out
proc is_fill {master_name} {
  return [expr {[string match FILLER* $master_name] || [string match DECAP* $master_name]}]
}

# {cell_um2 macro_um2 macros}: standard cells with clock tree and taps, and the blocks
proc cell_areas {block} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_um2 0.0
  set macro_um2 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + $area}]
      lappend macros $inst
    } elseif {![is_fill [$master getName]]} {
      set cell_um2 [expr {$cell_um2 + $area}]
    }
  }
  return [list $cell_um2 $macro_um2 $macros]
}

# {first second gap_um} for every pair of blocks that face each other across less than
# twice the limit; wider gaps are open floor, not channels. An overlap comes back as a
# negative gap.
proc block_channels {macros limit} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set channels {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [lindex $macros $i]
      set second [lindex $macros $j]
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / double($dbu)}]
      set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / double($dbu)}]
      set gap ""
      if {$gap_x < 0 && $gap_y < 0} {
        set gap [expr {max($gap_x, $gap_y)}]
      } elseif {$gap_x < 0 && $gap_y < 2 * $limit} {
        set gap $gap_y
      } elseif {$gap_y < 0 && $gap_x < 2 * $limit} {
        set gap $gap_x
      }
      if {$gap ne ""} {
        lappend channels [list [$first getName] [$second getName] $gap]
      }
    }
  }
  return $channels
}
