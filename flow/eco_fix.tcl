# The top's last fixes on its routed, repaired layout (eco.odb), each local: the pins still over the
# slew limit that the ECO's second slew round could not take by a larger driver, hold at the L2 inputs
# as flat timing across the hierarchy reads it, and the router violations that the ECO's detailed route
# left where its buffers stand close together.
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
# Port timing as the whole design reads it. The port budgets count from the mean clock arrival
# (at_mean_arrival). Seen alone, the top takes that mean over its own registers; across the hierarchy
# it is the mean over the partitions' flops as well, which the top's tree clocks earlier than its own
# registers. On the same paths flat timing read hold 25 ps worse at FF (fill_data[502]: -19.0 ps flat,
# +6.3 ps alone; 548 L2 inputs short of hold) and setup 101 ps worse at SS (miss_addr[13]: -2.8 ps flat
# after the hold repair, +98.4 ps alone) than the top alone (run 17). The step repairs the L2 inputs'
# hold and the outputs' setup of the top's own registers with their budgets moved by these offsets,
# and the constraints are read again afterwards.
if {![info exists eco_fix_input_hold_offset]} {
  set eco_fix_input_hold_offset 25
}
if {![info exists eco_fix_output_setup_offset]} {
  set eco_fix_output_setup_offset 101
}
# the L2 inputs, and the outputs that the top's registers drive with their budgets as
# constraints/hudson_lsu.sdc sets them, in ps
if {![info exists eco_fix_input_hold_ports]} {
  set eco_fix_input_hold_ports {miss_ready fill_valid fill_addr* fill_way* fill_data* evict_ready}
}
if {![info exists eco_fix_output_budgets]} {
  set eco_fix_output_budgets {
    610 {miss_valid miss_addr* miss_size* miss_store miss_id* miss_port* miss_lines* fill_ready evict_valid evict_addr* evict_data*}
    445 {ld_valid* ld_data* ld_id*}
  }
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

# 2. Port timing against the whole design's mean clock arrival (see eco_fix_input_hold_offset).
if {$eco_fix_input_hold_offset > 0 || $eco_fix_output_setup_offset > 0} {
  set outside [at_mean_arrival clk]
  set reference [lindex $outside end]
  puts "eco_fix: the top's reference for port budgets is [get_full_name $reference],\
    [get_property $reference arrival_min_rise] to [get_property $reference arrival_max_rise] ps"
  set inputs [get_ports $eco_fix_input_hold_ports]
  set_input_delay {*}$outside -min [expr {-$eco_fix_input_hold_offset}] $inputs
  set outputs {}
  foreach {budget patterns} $eco_fix_output_budgets {
    set ports [get_ports $patterns]
    set_output_delay {*}$outside -max [expr {$budget + $eco_fix_output_setup_offset}] $ports
    set outputs [concat $outputs $ports]
  }
  report_checks -path_delay min -scenes fast -from $inputs -format end -group_path_count 5 -digits 1 \
    > $reports/eco_fix_ports.rpt
  report_checks -path_delay max -scenes slow -to $outputs -format end -group_path_count 5 -digits 1 \
    >> $reports/eco_fix_ports.rpt
  set before [cell_states $block]
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  detailed_placement
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set drvs [route_again [touched_nets $block $before] $reports/eco_fix_drc.rpt " for the port budgets"]
}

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
report_check_types -max_slew -violators > $reports/eco_fix_slew.rpt

write_db $::env(OUT)/eco_fix.odb
