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

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, so their clock pins come off the clock until the register tree stands.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no clock on [[$iterm getMTerm] getName]"
    }
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# Skew is held to 25 ps, inside the specification's 30 ps for registers on port paths.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 25 -apply_ndr none

# Each SRAM gets a buffer of its own, fed from the net behind the root buffer. Its two clock
# pins weigh 25 fF each, and that buffer and the wire up the macro's edge take about as long as
# the two levels of the register tree below the root, so the SRAM is clocked with the registers.
# On a leaf net the SRAM came about 100 ps behind them.
set root_net [[$block findBTerm clk] getNet]
set root_buffer {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "cts: the clock port drives no root buffer"
}
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk [$iterm getNet]
  }
}

set sram_insts {}
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  if {[lsearch -exact $sram_insts $inst] < 0} {
    lappend sram_insts $inst
  }
}
foreach inst $sram_insts {
  set pin_names {}
  foreach iterm $sram_clocks {
    if {[$iterm getInst] eq $inst} {
      $iterm connect $trunk
      lappend pin_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  # below the macro's west edge, where the rows begin
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu) - 1.0}]
  set y [expr {[$box yMin] / double($dbu) - 1.0}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_names] -location [list $x $y] \
    -buffer_name clkbuf_sram -net_name clknet_sram
}

# port budgets against the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with 10 ps in hand against extraction. Every slot bus input meets its
# register with no delay at all (-min 0), so hold needs more buffers than the default cap.
# A level may ask for more of either here, where the cells can still move and the first
# detailed route takes them, in place of an ECO on its routed wires.
set setup_args {}
if {[info exists cts_setup_margin]} {
  lappend setup_args -setup_margin $cts_setup_margin
}
if {![info exists cts_hold_margin]} {
  set cts_hold_margin 10
}
repair_timing -setup {*}$setup_args
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# reports
set reports $::env(OUT)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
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
