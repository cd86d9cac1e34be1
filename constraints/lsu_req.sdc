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

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk and pclk are asynchronous, and every path between them ends on a synchronizer or on a
# register that a synchronized handshake holds still, so only the wire between them is bounded
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The release loop must keep 100 ps of setup for the ECO terms, so the layout times it at the period
# less that: every path from the slot records, blocking and order registers to the slot, skid and lane
# registers and the skids' clock gates. Sign-off times it at the full period.
if {$mode eq "layout"} {
  set loop_start [get_cells -filter "ref_name =~ *DF*" {u_slots.*}]
  set loop_end [concat [get_cells -filter "ref_name =~ *DF*" {u_slots.* g_port* u_lanes.*}] \
    [get_cells -filter "ref_name =~ ICG*" {u_slots.* g_port* u_lanes.*}]]
  set_max_delay [expr {$clk_period - 100}] -from $loop_start -to $loop_end
}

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

# top-level wire and the reading pin
set_load 20 [all_outputs]

# port budgets, derived in the constraints' budget table
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
# In shift the core reset and scan enable keep their functional budget: the top's reset register drives
# rst_n in every mode, and the crossing bound into pclk leaves no room for the shift ports' 4.5 ns.
if {$mode eq "shift"} {
  lassign {4500 450 4500 4500 4500 4500 4500 4500 4500} captured_in used_in request_in launched_out early_out request_out near_bus_out far_bus_out ready_in
} else {
  lassign {750 450 450 750 850 450 450 550 650} captured_in used_in request_in launched_out early_out request_out near_bus_out far_bus_out ready_in
}

# The APB domain's chain is the last one (the stitcher gives the largest domain the first chains).
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_in scan_in\[$chain\]
  lappend clk_scan_out scan_out\[$chain\]
}

# request ports, from the notch edge
set request [get_ports {req_valid* req_addr* req_size* req_store* req_wdata* req_id*}]
set_input_delay {*}$outside -max $request_in $request
set_input_delay {*}$outside -min 0 $request
set_output_delay {*}$outside -max $request_out [get_ports req_ready*]
set_output_delay {*}$outside -min 0 [get_ports req_ready*]

# outcomes, bank and fill state, miss handshake and scan
set captured [get_ports [concat {out_* fill_req fill_done fill_line* mreq_ready} $clk_scan_in]]
set_input_delay {*}$outside -max $captured_in $captured
set_input_delay {*}$outside -min 0 $captured

# bank ready, which crosses only the channel from each bank's edge and then meets the core's
# ready register beyond the slot bus's crowded middle
set ready [get_ports bank_ready*]
set_input_delay {*}$outside -max $ready_in $ready
set_input_delay {*}$outside -min 0 $ready

# reset and scan enable, which reach every flop
set used [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $used_in $used
set_input_delay {*}$outside -min 0 $used

# fill start, miss requests and scan
set launched [get_ports [concat {fill_go mreq_valid mreq_addr* mreq_size* mreq_store mreq_id* mreq_port* mreq_lines*} $clk_scan_out]]
set_output_delay {*}$outside -max $launched_out $launched
set_output_delay {*}$outside -min 0 $launched

# slot bus copies, which cross the strip to their bank's edge
set near_bus [get_ports {slot_bus_0* slot_bus_1* slot_new_0* slot_new_1*}]
set_output_delay {*}$outside -max $near_bus_out $near_bus
set_output_delay {*}$outside -min 0 $near_bus
set far_bus [get_ports {slot_bus_2* slot_new_2*}]
set_output_delay {*}$outside -max $far_bus_out $far_bus
set_output_delay {*}$outside -min 0 $far_bus

# release vectors, which the banks use in the cycle they arrive
set early [get_ports {rel_bank* rel_replay*}]
set_output_delay {*}$outside -max $early_out $early
set_output_delay {*}$outside -min 0 $early

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4100 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4100 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# the APB domain's scan chain
set apb_scan_in [get_ports {scan_in[31]}]
set apb_scan_out [get_ports {scan_out[31]}]
set_input_delay {*}$apb_outside -max $captured_in $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $launched_out $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# presetn is the raw APB reset pin with no clock of its own, and only the first stage of its
# synchronizer reads it, so it is bounded like a crossing
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn]
# an asynchronous pin has no hold relation
set_false_path -hold -from [get_ports presetn]
