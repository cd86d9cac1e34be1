# hudson_lsu: an L whose notch at the lower left holds the vector register file
# The die is a polygon, so the notch has no rows and its edges take pins like the outer ones.
# A rectangle with a blockage over the notch would leave the request and result pins inside
# the die, away from its edge. The placer still spreads over the bounding box, so the notch
# gets a placement blockage as well.

set core_margin 1.08
# The request ports' buffers need the two rows between the notch's top edge and u_req's halo.
# With the usual margin there is no row, and the buffers were placed up to 100 um away.
set notch_top_margin 0.1
set die_area [list $notch_x 0 $top_width 0 $top_width $top_height 0 $top_height 0 $notch_y $notch_x $notch_y]
set core_area [list \
  [um [expr {$notch_x + $core_margin}]] $core_margin \
  [um [expr {$top_width - $core_margin}]] $core_margin \
  [um [expr {$top_width - $core_margin}]] [um [expr {$top_height - $core_margin}]] \
  $core_margin [um [expr {$top_height - $core_margin}]] \
  $core_margin [um [expr {$notch_y + $notch_top_margin}]] \
  [um [expr {$notch_x + $core_margin}]] [um [expr {$notch_y + $notch_top_margin}]]]

set place_density 0.60

# The top's global route still overflows (the channels and the crossing over u_bank2 are short of
# tracks), so this pass routes through the congestion and stops detailed routing after a few rounds,
# to give a layout that sign-off can read. Neither setting is for a final layout.
set route_allow_congestion 1
set route_repair 0
set droute_end_iter 6
set min_routing_layer M2
set max_routing_layer M7
set scan_chains 8
set pdn_script pdn_top.tcl
set block_placement top_blocks.tcl

# u_bank0's fill pins lie at its outer end, about 400 um of wire from the fill strip, so its fill stage is
# held in the channel above u_req, about 200 um along the wire and short of u_bank1's fill and victim pins.
# The other banks' stages stay in the fill strip.
set fill_stage_box [list 200.0 [um [expr {$req_y + $req_height}]] 240.0 $block_y(u_bank0)]

# the top's own registers: results by the notch, fill, evict and miss by the outer edge
set region_cells [list res $res_box {u_result.*} \
  fill $fill_box {u_fill.* u_miss.* u_fill_stage1.* u_fill_stage2.* u_fill_stage3.*} \
  fill_stage $fill_stage_box {u_fill_stage0.*}]

# pins on the notch edges, the outer long edge and the far short edge
set extra_pin_edges [dict create notch_h [list h $notch_y 1] notch_v [list v $notch_x 1]]
set level_x 0
set level_y 0
set aligned_pins {}
foreach port {req_valid req_ready req_addr req_size req_store req_wdata req_id} {
  lappend aligned_pins [list notch_h lsu_req u_req $port $port 0]
}
foreach port {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr pclk presetn} {
  lappend aligned_pins [list left lsu_req u_req $port $port 0]
}
lappend aligned_pins [list left lsu_req u_req scan_in scan_in 8]
lappend aligned_pins [list left lsu_req u_req scan_out scan_out 8]

set strip_bottom [um [expr {$top_bottom_margin + 1.0}]]
set pin_rules [list \
  [list notch_v $strip_bottom [um [expr {$notch_y - 1.0}]] {M4 M6} {ld_valid* ld_id* ld_data*}] \
  [list right $strip_bottom [um [expr {$req_y - 1.0}]] {M4 M6} {miss_* fill_* evict_*}] \
  [list left [um [expr {$notch_y + 1.0}]] [um [expr {$top_height - 1.0}]] {M4 M6} {clk rst_n scan_en scan_in* scan_out*}]]

# The stages after placement define a slow and a fast corner, and the partitions' views are
# read for each here, before the design, since the shared corner script reads the kit alone.
if {[info exists ::env(BLOCK_LIBS)] && [info commands ::sta::scenes] ne ""
    && "slow" in [lmap scene [sta::scenes] {$scene name}]} {
  foreach {scene view} {slow ss fast ff} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty -corner $scene [string map [list @CORNER@ $view] $lib]
    }
  }
}
