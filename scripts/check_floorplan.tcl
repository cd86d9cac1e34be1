
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_lef.tcl
read_def $::env(DEF)
source $flow_dir/top_outline.tcl
set settings_dir $flow_dir
if {[info exists ::env(SETTINGS_DIR)]} {
  set settings_dir $::env(SETTINGS_DIR)
}
source $settings_dir/$level.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# targets of the specification
set utilization_targets [dict create lsu_bank 46 lsu_req 52]
set top_layers [dict create lsu_bank M6 lsu_req M6 hudson_lsu M7]
set chain_limit 300
set channel_limit 12.0
set halo_least 1.0
set macro_orients [dict create \
  lsu_bank {fakeregfile_128x64 R0 fakeram7_128x64 R0} \
  hudson_lsu {u_bank0 MY u_bank1 R0 u_bank2 MX u_bank3 MX u_req R0}]

# planned side of every port, first match wins
set pin_sides [dict create \
  lsu_bank {
    {slot_bus* slot_new* rel* fill_* vic_* out_* bank_ready clk rst_n scan_* bank_id*} bottom
    {res_* ok_out* ok_in*} left
  } \
  lsu_req {
    {slot_bus_0* slot_bus_1* slot_new_0* slot_new_1*} top
    {slot_bus_2* slot_new_2* req_* fill_* mreq_*} bottom
    {apb_* clk pclk rst_n presetn scan_*} left
    {rel_bank* rel_replay* out_* bank_ready*} {top bottom}
  } \
  hudson_lsu {
    {req_*} notch_h
    {ld_*} notch_v
    {miss_* fill_* evict_*} right
    {apb_* clk pclk rst_n presetn scan_*} left
  }]

# settings against the specification
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  if {$utilization_target != $target} {
    fail "settings: utilization target $utilization_target%, the specification's is $target%"
  } else {
    pass "settings: utilization target $target%"
  }
}
set top_layer [dict get $top_layers $level]
if {$max_routing_layer ne $top_layer} {
  fail "settings: signals route up to $max_routing_layer, the specification's top layer is $top_layer"
} else {
  pass "settings: signals route up to $top_layer"
}

# utilization: cells and taps over the core less the macros
set core_points {}
foreach {x y} $core_area {
  lappend core_points [list $x $y]
}
if {[llength $core_points] == 2} {
  lassign $core_area x1 y1 x2 y2
  set core_points [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2] [list $x1 $y2]]
}
set core_um2 0.0
for {set i 0} {$i < [llength $core_points]} {incr i} {
  lassign [lindex $core_points $i] xa ya
  lassign [lindex $core_points [expr {($i + 1) % [llength $core_points]}]] xb yb
  set core_um2 [expr {$core_um2 + $xa * $yb - $xb * $ya}]
}
set core_um2 [expr {abs($core_um2) / 2.0}]

set cell_um2 0.0
set macro_um2 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_um2 [expr {$cell_um2 + $area}]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regexp {^(DFF|SDFL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100.0 * $cell_um2 / ($core_um2 - $macro_um2)}]
puts [format "     utilization %.1f%% (%.0f um2 of cells, %.0f um2 of core less %.0f um2 of macros)" \
  $utilization $cell_um2 $core_um2 $macro_um2]
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  if {abs($utilization - $target) > 2.0} {
    fail [format "utilization %.1f%% is more than 2 points from %d%%" $utilization $target]
  } else {
    pass [format "utilization %.1f%% against %d%%" $utilization $target]
  }
}

# rows keep clear of every macro by its halo
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo_least * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin &&
        [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
      incr crowded
      if {$crowded <= 5} {
        fail "row [$row getName] lies within $halo_least um of [$inst getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "rows keep $halo_least um from all [llength $macros] macros"
}

# macro orientations
if {[dict exists $macro_orients $level]} {
  set wanted [dict get $macro_orients $level]
  set wrong 0
  foreach inst $macros {
    set key [$inst getName]
    if {![dict exists $wanted $key]} {
      set key [[$inst getMaster] getName]
    }
    if {![dict exists $wanted $key]} {
      fail "[$inst getName] has no planned orientation"
      incr wrong
    } elseif {[$inst getOrient] ne [dict get $wanted $key]} {
      fail "[$inst getName] is [$inst getOrient], planned [dict get $wanted $key]"
      incr wrong
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "[llength $macros] macros in their planned orientations"
  }
}

# every pin on its planned side and at or under the top signal layer
set die [$block getDieArea]
set edges [dict create \
  bottom [list h [$die yMin]] top [list h [$die yMax]] left [list v [$die xMin]] right [list v [$die xMax]]]
if {$level eq "hudson_lsu"} {
  dict set edges notch_h [list h [expr {round($notch_y * $dbu)}]]
  dict set edges notch_v [list v [expr {round($notch_x * $dbu)}]]
}
set top_index [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set sides {}
  foreach {patterns side} [dict get $pin_sides $level] {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set sides $side
        break
      }
    }
    if {$sides ne ""} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$port has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_index} {
    fail "$port is on [$layer getName], above $top_layer"
    incr misplaced
  }
  if {$sides eq ""} {
    fail "$port has no planned side"
    incr misplaced
    continue
  }
  set found 0
  foreach side $sides {
    lassign [dict get $edges $side] axis coordinate
    if {($axis eq "h" && [$box yMin] <= $coordinate && [$box yMax] >= $coordinate) ||
        ($axis eq "v" && [$box xMin] <= $coordinate && [$box xMax] >= $coordinate)} {
      set found 1
    }
  }
  incr checked
  if {!$found} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "$port is not on the $sides edge"
    }
  }
}
if {$misplaced == 0} {
  pass "$checked pins on their planned sides, none above $top_layer"
} elseif {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their sides"
}

# channels between partitions
if {$level eq "hudson_lsu"} {
  set wide 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / double($dbu)}]
      set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / double($dbu)}]
      if {$gap_x < 0 && $gap_y > $channel_limit && $gap_y < 2 * $channel_limit} {
        fail "channel of $gap_y um between [[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        incr wide
      }
      if {$gap_y < 0 && $gap_x > $channel_limit && $gap_x < 2 * $channel_limit} {
        fail "channel of $gap_x um between [[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        incr wide
      }
      if {$gap_x < 0 && $gap_y < 0} {
        fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr wide
      }
    }
  }
  if {$wide == 0} {
    pass "channels between partitions at most $channel_limit um"
  }
}

# scan: every flop a scan flop, and stitched chains at most 300 long
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without scan, for example [lrange $plain_flops 0 2]"
} else {
  pass "all $flops flops are scan flops"
}
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    lappend heads [$inst getName]
  } else {
    dict set next $driver [$inst getName]
  }
}
if {[llength $heads] == 0 && [dict size $next] == 0} {
  puts "note chains are not stitched yet, so their lengths are not judged"
} else {
  set longest 0
  foreach head $heads {
    set length 1
    set current $head
    while {[dict exists $next $current] && $length <= $flops} {
      set current [dict get $next $current]
      incr length
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
      fail "chain from $head holds $length flops"
    }
  }
  if {$longest <= $chain_limit} {
    pass "[llength $heads] chains, the longest $longest flops"
  }
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
