
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_lef.tcl
read_def $::env(DEF)
source $flow_dir/top_outline.tcl
source [file join [file dirname [info script]] layout_rules.tcl]
set settings_dir $flow_dir
if {[info exists ::env(SETTINGS_DIR)]} {
  set settings_dir $::env(SETTINGS_DIR)
}
source $settings_dir/$level.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

# A miss that is listed in signoff/pending under check_floorplan:LEVEL:ITEM is reported as open, and a listed
# item that does not fail is itself a failure, so that the list stays true.
set pending_items [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    if {[regexp "^check_floorplan:$level:(\\S+)\\s+(.+)\$" $line -> item reason]} {
      dict set pending_items $item $reason
    }
  }
  close $stream
}
set pending_failed {}

proc fail {message {item ""}} {
  global failures pending_items pending_failed
  if {$item ne "" && [dict exists $pending_items $item]} {
    puts "OPEN $message (pending: [dict get $pending_items $item])"
    lappend pending_failed $item
    return
  }
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# targets of the specification
set top_layers [dict create lsu_bank M6 lsu_req M6 hudson_lsu M7]
set chain_limit 300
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
set core_um2 [core_area_um2 $core_area]
lassign [cell_areas $block] cell_um2 macro_um2 macros
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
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
  if {abs($utilization - $target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is more than %g points from %d%%" $utilization $utilization_tolerance $target] utilization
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
  # ports on the notch edges stand off them by the wide-metal spacing
  set found 0
  foreach side $sides {
    lassign [dict get $edges $side] axis coordinate
    set clearance [expr {$side in {notch_h notch_v} ? round(0.1 * $dbu) : 0}]
    if {($axis eq "h" && [$box yMin] <= $coordinate + $clearance && [$box yMax] >= $coordinate) ||
        ($axis eq "v" && [$box xMin] <= $coordinate + $clearance && [$box xMax] >= $coordinate)} {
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
  foreach channel [block_channels $macros $channel_limit] {
    lassign $channel first second gap
    if {$gap < 0} {
      fail "$first overlaps $second"
      incr wide
    } elseif {$gap > $channel_limit} {
      fail "channel of $gap um between $first and $second"
      incr wide
    }
  }
  if {$wide == 0} {
    pass "channels between partitions at most $channel_limit um"
  }
}

# scan: every flop a scan flop
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops without scan, for example [lrange $plain_flops 0 2]"
} else {
  pass "all $flops flops are scan flops"
}

# scan chains as stitched: each traced from scan_in[k] through SI and QN to scan_out[k],
# through any buffers and inverters that repair put on a link
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc scan_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      }
      continue
    }
    set step -1
    if {[regexp {^(BUF|HB)} $master]} {
      set step 0
    } elseif {[regexp {^INV} $master]} {
      set step 1
    }
    if {$step < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $sinks
}

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} {
        return ""
      }
    } else {
      return ""
    }
  }
  return ""
}

set traced {}
array set chain_of {}
set chain_errors 0
set portless {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend portless $index
    lappend traced {}
    continue
  }
  set order {}
  set net [$in_port getNet]
  set end ""
  while {$net ne "NULL" && [llength $order] <= $flops} {
    set sinks [scan_sinks $net 0]
    set next {}
    set ports {}
    foreach sink $sinks {
      lassign $sink kind object inversions
      if {$kind eq "port" && ![string match scan_out* $object]} {
        continue
      }
      if {$inversions % 2} {
        fail "chain $index: the link after [llength $order] flops is inverted by its buffering"
        incr chain_errors
      }
      if {$kind eq "flop"} {
        lappend next $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $next] + [llength $ports] != 1} {
      fail "chain $index: after [llength $order] flops the chain reaches [llength $next] scan inputs and [llength $ports] scan outputs"
      incr chain_errors
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set inst [lindex $next 0]
    set name [plain_name [$inst getName]]
    if {[info exists chain_of($name)]} {
      fail "chain $index: $name is already in chain $chain_of($name)"
      incr chain_errors
      break
    }
    set chain_of($name) $index
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$end eq ""} {
    fail "chain $index: scan_in\[$index\] does not reach a scan output"
    incr chain_errors
  } elseif {$end ne "scan_out\[$index\]"} {
    fail "chain $index: scan_in\[$index\] reaches $end"
    incr chain_errors
  }
  set length [llength $order]
  if {$length == 0} {
    fail "chain $index holds no flop"
    incr chain_errors
  }
  if {$length > $chain_limit} {
    fail "chain $index holds $length flops, more than $chain_limit"
    incr chain_errors
  }
  set roots {}
  foreach inst $order {
    set root [clock_root $inst]
    if {$root eq ""} {
      set root "no clock"
    }
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  if {[llength $roots] > 1} {
    fail "chain $index mixes clock domains: $roots"
    incr chain_errors
  } elseif {[lindex $roots 0] eq "no clock"} {
    fail "chain $index: its flops trace to no clock port"
    incr chain_errors
  }
  if {$length > 0 && [string match -nocase {*sync*stage1*} [[lindex $order end] getName]]} {
    fail "chain $index ends on the synchronizer first stage [plain_name [[lindex $order end] getName]]"
    incr chain_errors
  }
  lappend traced [lmap inst $order {plain_name [$inst getName]}]
}
if {[llength $portless] > 0} {
  fail "[llength $portless] chains lack scan_in or scan_out: $portless"
  incr chain_errors
}
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists chain_of([plain_name [$inst getName]])]} {
    lappend unchained [plain_name [$inst getName]]
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are in no chain, for example [lrange $unchained 0 2]"
  incr chain_errors
}

# the chain list that the shift test reads must match the stitched chains
set list_path ""
if {[info exists ::env(SCAN_CHAINS)]} {
  set list_path $::env(SCAN_CHAINS)
} elseif {[info exists ::env(OUT)]} {
  set list_path $::env(OUT)/scan_chains.txt
}
if {$list_path eq "" || ![file readable $list_path]} {
  fail "no chain list to judge (set OUT or SCAN_CHAINS)"
  incr chain_errors
} else {
  set listed {}
  set headers {}
  set list_file [open $list_path]
  foreach line [split [read $list_file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[lindex $fields 0] eq "chain"} {
      lappend headers [lrange $fields 1 end]
      lappend listed {}
    } elseif {[llength $listed] > 0} {
      set last [expr {[llength $listed] - 1}]
      lset listed $last [concat [lindex $listed $last] [list $fields]]
    }
  }
  close $list_file
  if {[llength $listed] != $scan_chains} {
    fail "the chain list holds [llength $listed] chains, the level declares $scan_chains"
    incr chain_errors
  }
  set wrong 0
  for {set index 0} {$index < min([llength $listed], $scan_chains)} {incr index} {
    lassign [lindex $headers $index] number clock_name length in_port out_port inverted
    set entries [lindex $listed $index]
    set names [lmap entry $entries {lindex $entry 0}]
    set problem ""
    if {$number != $index || $in_port ne "scan_in\[$index\]" || $out_port ne "scan_out\[$index\]"} {
      set problem "its header names chain $number, $in_port and $out_port"
    } elseif {$length != [llength $entries] || $inverted != [llength $entries] % 2} {
      set problem "its header gives $length flops and output inversion $inverted for [llength $entries] flops"
    } elseif {$names ne [lindex $traced $index]} {
      set problem "its flops differ from the stitched chain"
    } else {
      set position 0
      foreach entry $entries {
        if {[lindex $entry 1] != $position % 2} {
          set problem "[lindex $entry 0] has polarity [lindex $entry 1] at position $position"
          break
        }
        incr position
      }
    }
    if {$problem ne ""} {
      incr wrong
      fail "chain list, chain $index: $problem"
    }
  }
  incr chain_errors $wrong
}
if {$chain_errors == 0} {
  set lengths [lmap chain $traced {llength $chain}]
  pass "$scan_chains chains hold all $flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long, each in one clock domain and matching the chain list"
}

# macros and blocks legal: inside the die and clear of one another
set core [$block getDieArea]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the die"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "[llength $macros] macros inside the die and clear of one another"
}

# every supply pin on a supply net
set open_supplies 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins found"
} elseif {$open_supplies == 0} {
  pass "all $supply_pins supply pins on supply nets"
} elseif {$open_supplies > 5} {
  fail "[expr {$open_supplies - 5}] more supply pins off their nets"
}

foreach item [dict keys $pending_items] {
  if {$item ni $pending_failed} {
    fail "nothing fails under the pending row check_floorplan:$level:$item: remove the row"
  }
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
