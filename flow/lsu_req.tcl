# lsu_req: the strip across the upper arm, between u_bank0 and u_bank1 above and the notch,
# u_bank2 and the fill strip below

set die_area [list 0 0 $req_width $req_height]
set core_margin 1.08
set core_area [list $core_margin $core_margin [um [expr {$req_width - $core_margin}]] [um [expr {$req_height - $core_margin}]]]

set utilization_target 52
# At 0.62 the placer left both ends of the strip empty and packed the rest so that, with global route
# closed, detailed routing kept 33,044 violations all over it. At 0.58 and 0.55 it routed clean.
set place_density 0.58
set min_routing_layer M2
set max_routing_layer M6
set scan_chains 32
set pdn_script pdn_partition.tcl
set abstract 1

# No buffers at global route: the buffers and hold cells that a full repair adds land in the middle of
# the upper edge, where the two bus copies leave the strip, and detailed routing then kept about 1,400
# violations there (about 2,300 with setup repair alone). Drivers are sized again instead, since the
# slot registers' far copy-0 bits detour round that middle and reached it with x1 inverters at up to
# 355 ps of slew, 172 ps late.
set route_repair sizes
set route_setup_margin 20

# The router gave up with 3 edges one track short in that middle, which its last pass then cleared.
set route_last_pass 1

# Placement's setup repair folded six request inputs' buffers into the logic that it rebuilt, and the
# partition's electrical rules want one at every port.
set keep_port_buffers 1

# The routed wires cost up to 80 ps against the placement's estimate (detours round the crowded middle
# of the upper edge), and an ECO that won that back touched 779 nets there, whose reroute stalled at 129
# violations. The repair after the clock tree keeps that much in hand instead, and hold 16 ps, so that
# the first detailed route takes the cells and the ECO has little left to do. The ECO keeps 14 ps of
# hold: behind a clock gate sign-off's clock arrives up to 10 ps later than the flow's at FF, and a scan
# shift path read -1.3 ps at a margin of 5 ps and -0.2 ps at 8 and at 10.
set cts_setup_margin 80
set cts_hold_margin 16
set eco_hold_margin 14
# Sign-off read two pins of one slot bus wire at 320.4 ps, which the flow had at 319.7 ps after the
# ECO's reroute, so a second round takes the slews over 310 ps on the rerouted wires. Aiming the first
# round at 300 ps made 69 drivers larger and cost 9 ps of setup that the repair did not win back.
set eco_final_slew_limit 310

# bank pins face each bank's bus edge: copies 0 and 1 up into u_bank0 and u_bank1, copy 2
# down into u_bank2, whose pins u_bank3 shares, so u_bank3's own controls sit beside them
# bus pins on every track of their one layer
set pin_track_step 1
set level_x $req_x
set level_y $req_y
set aligned_pins {}
foreach {bank edge copy} {u_bank0 top 0 u_bank1 top 1 u_bank2 bottom 2 u_bank3 bottom {}} {
  set lane [string index $bank end]
  if {$copy ne ""} {
    lappend aligned_pins [list $edge lsu_bank $bank slot_bus_$copy slot_bus 0]
    lappend aligned_pins [list $edge lsu_bank $bank slot_new_$copy slot_new 0]
  }
  lappend aligned_pins [list $edge lsu_bank $bank rel_bank rel "$lane*WIDTH"]
  lappend aligned_pins [list $edge lsu_bank $bank rel_replay rel_replay $lane]
  foreach status {out_served out_complete out_miss out_row1} {
    lappend aligned_pins [list $edge lsu_bank $bank $status $status "$lane*WIDTH"]
  }
  lappend aligned_pins [list $edge lsu_bank $bank bank_ready bank_ready $lane]
}

# request ports over the notch, fill and miss over the floor between u_bank2 and the fill strip, APB,
# scan and clocks on the far short edge
set notch_end [um [expr {$notch_x - $req_x - 1.0}]]
set fill_start [um [expr {$block_x(u_bank2) + $bank_width + $strip_gap - $req_x}]]
set pin_rules [list \
  [list bottom 1.0 $notch_end {M3 M5} {req_valid* req_ready* req_store* req_size* req_id* req_addr* req_wdata*}] \
  [list bottom $fill_start [um [expr {$req_width - 1.0}]] {M3 M5} {fill_* mreq_*}] \
  [list left 1.0 [um [expr {$req_height - 1.0}]] {M4 M6} {clk pclk rst_n presetn scan_en scan_in* scan_out* apb_*}]]
