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

# u_req synchronizes the core reset into pclk, so its rst_n pin has a pclk check beside the clk one,
# and only the wire to that first synchronizer stage is bounded
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan enable
if {$mode eq "func"} {
  # functional capture: scan inputs and the clock gates' test pins are closed
  set_case_analysis 0 [get_ports scan_en]
  # A scan flop takes SI only while its SE pin is 1 (Q = SE ? SI : D), and every SE pin follows scan_en,
  # so no path from a scan input through an SI pin is taken in functional capture, and the tester reads
  # scan_out in shift alone. The top's scan ports run the whole die, so at speed they would fail for
  # nothing; shift mode times them at 10 ns.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "shift"} {
  # shift: every scan flop loads its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # layout only: scan_en is held at 0 in functional capture and the scan ports carry data only in shift,
  # both at the 10 ns shift clock, so their paths get that period (nine cycles of clk) here. sign-off's
  # func and shift modes do not read this branch and time the scan ports themselves.
  set_multicycle_path -setup 9 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {miss_valid miss_addr* miss_size* miss_store miss_id* miss_port* miss_lines* fill_ready evict_valid evict_addr* evict_data*}]

# port budgets from the specification
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set request_in [get_ports {req_valid* req_addr* req_size* req_store* req_wdata* req_id*}]
set request_out [get_ports req_ready*]
set load_out [get_ports {ld_valid* ld_data* ld_id*}]
set l2_in [get_ports {miss_ready fill_valid fill_addr* fill_way* fill_data* evict_ready}]
set l2_out [get_ports {miss_valid miss_addr* miss_size* miss_store miss_id* miss_port* miss_lines* fill_ready evict_valid evict_addr* evict_data*}]
# Chain 39 is u_req's APB domain chain (the last of its 32), so its ports count from pclk.
set clk_scan_in {scan_en}
set clk_scan_out {}
for {set chain 0} {$chain < 104} {incr chain} {
  if {$chain != 39} {
    lappend clk_scan_in scan_in\[$chain\]
    lappend clk_scan_out scan_out\[$chain\]
  }
}
set test_in [get_ports $clk_scan_in]
set test_out [get_ports $clk_scan_out]
set apb_test_in [get_ports {scan_in[39]}]
set apb_test_out [get_ports {scan_out[39]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]

if {$mode eq "shift"} {
  # tester, every port
  set_input_delay {*}$outside -max 4000 [concat $request_in $l2_in $test_in]
  set_input_delay {*}$outside -min 0 [concat $request_in $l2_in $test_in]
  set_output_delay {*}$outside -max 4000 [concat $request_out $load_out $l2_out $test_out]
  set_output_delay {*}$outside -min 0 [concat $request_out $load_out $l2_out $test_out]
  set_input_delay {*}$apb_outside -max 4000 $apb_test_in
  set_input_delay {*}$apb_outside -min 0 $apb_test_in
  set_output_delay {*}$apb_outside -max 4000 $apb_test_out
  set_output_delay {*}$apb_outside -min 0 $apb_test_out
} else {
  # vector issue
  set_input_delay {*}$outside -max 390 $request_in
  set_input_delay {*}$outside -min 0 $request_in
  set_output_delay {*}$outside -max 390 $request_out
  set_output_delay {*}$outside -min 0 $request_out

  # register file
  set_output_delay {*}$outside -max 445 $load_out
  set_output_delay {*}$outside -min 0 $load_out

  # miss handler
  set_input_delay {*}$outside -max 610 $l2_in
  set_input_delay {*}$outside -min 0 $l2_in
  set_output_delay {*}$outside -max 610 $l2_out
  set_output_delay {*}$outside -min 0 $l2_out

  # test
  set_input_delay {*}$outside -max 390 $test_in
  set_input_delay {*}$outside -min 0 $test_in
  set_output_delay {*}$outside -max 390 $test_out
  set_output_delay {*}$outside -min 0 $test_out
  set_input_delay {*}$apb_outside -max 390 $apb_test_in
  set_input_delay {*}$apb_outside -min 0 $apb_test_in
  set_output_delay {*}$apb_outside -max 390 $apb_test_out
  set_output_delay {*}$apb_outside -min 0 $apb_test_out
}

# apb, the same in both modes
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# rst_n and presetn are raw reset pins with no clock of their own, read only by the first stages of
# their synchronizers here and in u_req
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous pin has no hold relation
set_false_path -hold -from [get_ports {rst_n presetn}]
