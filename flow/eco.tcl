set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(OUT)/route.odb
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

# timing on the extracted wires of the routed layout
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/eco_summary.rpt
report_worst_slack -min -digits 1 >> $reports/eco_summary.rpt

# cells as routed, to find what a repair touches
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Wires of every net that reaches a new, resized or moved cell are routed again; a cell swapped for its
# twin in another threshold voltage keeps its pins, and so its wires. A further call on what the first
# one leaves comes from the tool settings.
proc route_touched {block before reports label} {
  global min_routing_layer max_routing_layer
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
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets routed again$label"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  if {[detailed_route_num_drvs] > 0 && [info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
    uplevel #0 [list source $::env(ECO_ROUTE)]
  }
}

set block [ord::get_db_block]
set before [cell_states $block]

# The repair commands come from the tool settings, since they depend on how the tool's repair
# treats a routed layout.
global_route -start_incremental
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  source $::env(ECO_REPAIR)
} else {
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}
detailed_placement
route_touched $block $before $reports ""

# A second round for slew alone, on the wires just routed, where a level asks for it: their reroute
# moves wires, and sign-off read pins just over the limit that the first round had left under it.
if {[info exists eco_final_slew_limit]} {
  if {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW) eq ""} {
    error "eco: eco_final_slew_limit is set, but no slew step is given (ECO_SLEW)"
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set before [cell_states $block]
  global_route -start_incremental
  set eco_slew_limit $eco_final_slew_limit
  source $::env(ECO_SLEW)
  detailed_placement
  route_touched $block $before $reports " for slew"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 >> $reports/eco_summary.rpt
report_worst_slack -min -digits 1 >> $reports/eco_summary.rpt

write_db $::env(OUT)/eco.odb
