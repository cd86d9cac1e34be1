set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(OUT)/place.odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
# clock wires estimated on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

# One tree takes the top's registers and the partitions' clock pins. Each pin counts with the
# insertion delay that its partition's view gives (max_clock_tree_path), so the request
# partition, whose own tree is the deepest, is fed first and sets the latency of the rest.
# The res strip is a column 133 um tall. Leaves that spanned it clocked its registers up to 58 ps
# apart at SS, so clusters are held to 40 um.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -apply_ndr none -sink_clustering_max_diameter 40

# port budgets against the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder sets each partition pin against its view's latest sink, which left the partitions' flops
# about 50 ps (SS) ahead of the top's registers, while the port budgets count from the mean over both
# (run 17). Buffers close the gap between the top's registers and each pin's arrival plus its
# partition's own mean, as the latency stage measured it, to within half a buffer. They go ahead of the
# leaf buffer that drives the pins, beside that buffer's own driver, which keeps them out of the
# junction of the channels above u_req, where the upper banks' leaf stands.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts_top: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts_top: net [$net getName] has no driver"
}
proc mean_gap {insts inside} {
  set gaps [lmap inst $insts latency $inside {
    expr {$::top_mean - [slow_arrival [get_pins $inst/clk]] - $latency}}]
  return [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
}
# the delay buffer's loads back on its input net
proc take_back {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    lappend arrivals [slow_arrival $pin]
  }
}
set ::top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# the partitions' pins by the leaf buffer that drives them
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set leaf [[net_driver [[$inst findITerm clk] getNet]] getInst]
    dict lappend leaves [$leaf getName] [$inst getName]
  }
}
set delay_cell BUFx4_ASAP7_75t_L
set delay_limit 8
foreach leaf [lsort [dict keys $leaves]] {
  set insts [dict get $leaves $leaf]
  set inside {}
  foreach inst $insts {
    set master [[[$block findInst $inst] getMaster] getName]
    set file [open [string map [list @CORNER@ ss] [lsearch -inline $::env(BLOCK_LATENCY) *$master*]]]
    lappend inside [string trim [read $file]]
    close $file
  }
  # ahead of the leaf where it drives partition pins alone, else ahead of the pins, beside the leaf
  set leaf_inst [$block findInst $leaf]
  set leaf_output [net_driver [[[$block findInst [lindex $insts 0]] findITerm clk] getNet]]
  set loads [expr {[llength [[$leaf_output getNet] getITerms]] - 1}]
  if {$loads == [llength $insts]} {
    foreach iterm [$leaf_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set leaf_input $iterm
      }
    }
    set delay_loads [get_pins $leaf/[[$leaf_input getMTerm] getName]]
    set beside [[net_driver [$leaf_input getNet]] getInst]
  } else {
    set delay_loads [get_pins [lmap inst $insts {string cat $inst /clk}]]
    set beside $leaf_inst
  }
  set location [lmap value [$beside getLocation] {expr {double($value) / $dbu}}]
  set first_load [expr {$loads == [llength $insts] ? $leaf_input : [[$block findInst [lindex $insts 0]] findITerm clk]}]
  set gap [mean_gap $insts $inside]
  set count 0
  while {$count < $delay_limit && $gap > 0} {
    insert_buffer -buffer_cell $delay_cell -load_pins $delay_loads -location $location \
      -buffer_name clk_delay_$leaf -net_name clk_delay_$leaf
    estimate_parasitics -placement
    set closer [mean_gap $insts $inside]
    # A buffer that leaves the flops further from the top's registers than they were is taken back, so
    # the gap ends within half a buffer.
    if {abs($closer) >= abs($gap)} {
      take_back [[net_driver [$first_load getNet]] getInst]
      estimate_parasitics -placement
      break
    }
    set gap $closer
    incr count
  }
  puts [format "cts_top: %s (%s) behind %d buffers, flops' mean %.1f ps from the top's registers at SS" \
    $leaf [join $insts ", "] $count [expr {-$gap}]]
}

# Setup repair keeps placement's buffers. With the partitions clocked later it took out 59 to 74 of
# them in the junction of the channels above u_req, and detailed routing then stopped there with about
# 1,300 violations. The repair commands come from the tool settings (CTS_REPAIR), since they depend on
# how far the tool's repair reaches. Any long wire over the slew limit is repaired before hold.
if {[info exists ::env(CTS_REPAIR)] && $::env(CTS_REPAIR) ne ""} {
  source $::env(CTS_REPAIR)
} else {
  repair_timing -setup -skip_buffer_removal
}
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $reports/cts_skew.rpt
set summary [open $reports/cts_summary.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1]
    puts $summary "$corner $delay\n$text"
  }
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_design_area >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt

write_db $::env(OUT)/cts.odb
