if {![info exists ::env(LSU_MODE)] || $::env(LSU_MODE) ni {func shift layout}} {
  error "LSU_MODE must be func, shift or layout"
}
set mode $::env(LSU_MODE)

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$mode eq "func"} {
  # functional capture: scan inputs and the clock gates' test pins are closed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift: every scan flop loads its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only: their delays and their setup and hold checks carry 10% (a data macro's
# 50 ps setup is timed at 55 ps, as the specification's "Memories" budgets it).
set sram_views [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views
set_timing_derate -early -cell_check 1.10 $sram_views
set_timing_derate -late -cell_check 1.10 $sram_views

# top-level wire and the reading pin
set_load 20 [all_outputs]

# port budgets, derived in the constraints' budget table
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  lassign {4500 4500 4500 4500} captured_in used_in launched_out early_out
} else {
  lassign {750 450 750 850} captured_in used_in launched_out early_out
}

# slot bus, fill and scan
set captured [get_ports {slot_bus* slot_new* fill_* scan_in*}]
set_input_delay {*}$outside -max $captured_in $captured
set_input_delay {*}$outside -min 0 $captured

# release, completion, reset and bank number
set used [get_ports {rel* ok_in* rst_n bank_id* scan_en}]
set_input_delay {*}$outside -max $used_in $used
set_input_delay {*}$outside -min 0 $used

# results, outcomes, victims and scan
set launched [get_ports {res_* out_* vic_* bank_ready scan_out*}]
set_output_delay {*}$outside -max $launched_out $launched
set_output_delay {*}$outside -min 0 $launched

# hit flags read by every bank in the same cycle
set early [get_ports ok_out*]
set_output_delay {*}$outside -max $early_out $early
set_output_delay {*}$outside -min 0 $early
