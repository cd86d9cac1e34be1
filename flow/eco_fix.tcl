# The top's last fixes on its routed, repaired layout (eco.odb), each local: the pins still over the
# slew limit that the ECO's second slew round could not take by a larger driver, setup on the few paths
# between banks that flat timing reads worse than the banks' views, and the router violations that the
# ECO's detailed route left where its buffers stand close together.
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

# The slew step buffers the nets that the flow reads over 305 ps: sign-off read 16 ps more than the
# flow on the longest of them (run 16: 334 ps against 318 ps at u_bank0/fill_set[6], against the bank
# view's 314 ps), and passed u_req's unbuffered wires to u_bank3 at up to 303 ps in the flow. Aimed at
# 290 ps, the step also buffered nine of those, in the channel between the lower banks, and the reroute
# left 110 shorts on M7 there.
if {![info exists eco_fix_slew_limit]} {
  set eco_fix_slew_limit 305
}
# Cells of a violation's nets within this distance of it are moved this far out of its way, in um.
if {![info exists eco_fix_window]} {
  set eco_fix_window 3.0
}
if {![info exists eco_fix_rounds]} {
  set eco_fix_rounds 3
}
# The banks' views carry no derate on their inner paths, which the top derates only at their pins.
# Flat timing read the hit exchange from u_bank1 into u_bank3's SRAM write mask 29 ps worse than the
# top alone (run 18: ok_in[14], +27.3 ps alone, -1.7 ps flat), and three of u_bank3's ok_in pins were
# the top's only endpoints under 45 ps. Setup is repaired to this margin, in ps.
if {![info exists eco_fix_setup_margin]} {
  set eco_fix_setup_margin 45
}
read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $::env(OUT)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# the same bookkeeping as the ECO stage (eco.tcl): cells as they stand, and the nets of the cells that
# a step added, resized or moved, whose wires are routed again
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
proc touched_nets {block before} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $before $name] 0] {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] &&
        [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  return $touched
}
proc route_again {nets report label} {
  global min_routing_layer max_routing_layer reports
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_fix: [llength $nets] nets routed again$label"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_fix.rpt
  detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  return [detailed_route_num_drvs]
}

# the violations in a router report: the nets named and the marker's box, in um
proc read_markers {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {all srcs x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend nets $name
    }
    lappend markers [list $nets $x1 $y1 $x2 $y2]
  }
  if {[regexp {violation type} $text] && [llength $markers] == 0} {
    error "eco_fix: $report names violations that could not be read"
  }
  return $markers
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/eco_fix_summary.rpt
report_worst_slack -min -digits 1 >> $reports/eco_fix_summary.rpt

# 1. Slew: larger drivers, then buffers on the nets whose driver can't grow, every other net held.
# The commands come from the tool settings (ECO_FIX_SLEW).
if {![info exists ::env(ECO_FIX_SLEW)] || $::env(ECO_FIX_SLEW) eq ""} {
  error "eco_fix: no slew step is given (ECO_FIX_SLEW)"
}
set before [cell_states $block]
global_route -start_incremental
set eco_slew_limit $eco_fix_slew_limit
source $::env(ECO_FIX_SLEW)
detailed_placement
set drvs [route_again [touched_nets $block $before] $reports/eco_fix_drc.rpt " for slew"]

# 2. Setup to eco_fix_setup_margin, with the constraints as they are, on the wires of step 1.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [cell_states $block]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_fix_setup_margin -skip_pin_swap
detailed_placement
set drvs [route_again [touched_nets $block $before] $reports/eco_fix_drc.rpt " for setup between the banks"]

# 3. Router violations: the cells of the nets that a marker names, standing within eco_fix_window of it,
# move that far away from it along their row, and the legaliser finds them a place there. Their nets
# and the nets named by the markers are routed again. Cells of other nets stay where they are.
set round 0
set report $reports/eco_fix_drc.rpt
while {$drvs > 0 && $round < $eco_fix_rounds} {
  incr round
  set markers [read_markers $report]
  set named {}
  set moves [dict create]
  foreach marker $markers {
    lassign $marker nets x1 y1 x2 y2
    set mx [expr {($x1 + $x2) / 2.0}]
    set my [expr {($y1 + $y2) / 2.0}]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[lsearch -exact $named $net] < 0} {
        lappend named $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($cx - $mx) <= $eco_fix_window && abs($cy - $my) <= $eco_fix_window} {
          dict set moves [$inst getName] [expr {$cx < $mx ? -1 : 1}]
        }
      }
    }
  }
  puts "eco_fix: round $round, [llength $markers] markers on [llength $named] nets, [dict size $moves] cells moved"
  set before [cell_states $block]
  global_route -start_incremental
  dict for {name side} $moves {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $side * round($eco_fix_window * $dbu)}] $y
  }
  detailed_placement
  set nets [touched_nets $block $before]
  foreach net $named {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set report $reports/eco_fix_drc_$round.rpt
  set drvs [route_again $nets $report " around the router's violations"]
}
puts "eco_fix: $drvs router violations left"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 >> $reports/eco_fix_summary.rpt
report_worst_slack -min -digits 1 >> $reports/eco_fix_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 > $reports/eco_fix_setup.rpt
report_check_types -max_slew -violators > $reports/eco_fix_slew.rpt

write_db $::env(OUT)/eco_fix.odb
