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

set route_repair 0
# The ECO's slew step aims 20 ps under the kit's 320 ps, since the routed top's wires still move after
# it, and a second round on the rerouted wires takes what the reroute put back over 300 ps.
set eco_slew_limit 300
set eco_final_slew_limit 300
set min_routing_layer M2
set max_routing_layer M7
set scan_chains 8
set req_scan_chains 32
set bank_scan_chains 16
set pdn_script pdn_top.tcl
set block_placement top_blocks.tcl

# u_bank0's fill pins lie at its outer end, about 400 um of wire from the fill strip, so its fill stage is
# held halfway, in the channel below u_req. Its fill wires then reach the channel above u_req over u_req,
# and that channel's end at the fill strip carries only the victim wires of u_bank0 beside u_bank1's
# fill and victim wires; with the stage above u_req it overflowed there. The other banks' stages stay
# in the fill strip.
set fill_stage_box [list 200.0 [um [expr {$block_y(u_bank2) + $bank_height}]] 240.0 $req_y]

# Over the part of u_req that overhangs the notch, M7 serves no net of its own: its pins meet the
# notch edge and the far short edge below M7. Global routing used it as a way up from the rows along
# the notch for nets that then crowded the notch corner, so it is kept for the supply straps.
set route_blockages [list [list M7 $req_x $req_y [um [expr {$notch_x - 1.0}]] [um [expr {$req_y + $req_height}]]]]

# the top's own registers: results by the notch, fill, evict and miss by the outer edge
set region_cells [list res $res_box {u_result.*} \
  fill $fill_box {u_fill.* u_miss.* u_fill_stage1.* u_fill_stage2.* u_fill_stage3.*} \
  fill_stage $fill_stage_box {u_fill_stage0.*}]

# the upper banks' half of the result merge, in the channel between them beside their result pins,
# which keeps the junction with the channel above u_req free for the wires that pass it
set result_registers {u_result.*}
set upper_merge_box [list [um [expr {$block_x(u_bank0) + $bank_width + 0.5}]] $block_y(u_bank0) \
  [um [expr {$block_x(u_bank1) - 0.5}]] [um [expr {$block_y(u_bank0) + 25.0}]]]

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

# The chains of the lower banks enter on the far short edge just above the notch and run along it;
# the top's own chains, the upper banks' chains, clock and reset enter within the channel above u_req,
# which carries them inward. Beside u_req or u_bank0 a port would have no horizontal layer.
set lower_bank_scan {}
foreach bank {2 3} {
  set first [expr {$scan_chains + $req_scan_chains + $bank * $bank_scan_chains}]
  for {set bit $first} {$bit < $first + $bank_scan_chains} {incr bit} {
    lappend lower_bank_scan "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
}
set strip_bottom [um [expr {$top_bottom_margin + 1.0}]]
set upper_channel [list [um [expr {$req_y + $req_height + 0.5}]] [um [expr {$block_y(u_bank0) - 0.5}]]]
set pin_rules [list \
  [list notch_v $strip_bottom [um [expr {$notch_y - 1.0}]] {M4 M6} {ld_valid* ld_id* ld_data*}] \
  [list right $strip_bottom [um [expr {$top_height - 1.0}]] {M4 M6} {miss_* fill_* evict_*}] \
  [list left [um [expr {$notch_y + 0.5}]] [um [expr {$req_y + 16.0}]] {M4 M6} $lower_bank_scan] \
  [list left {*}$upper_channel {M4 M6} {clk rst_n scan_en scan_in* scan_out*}]]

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
