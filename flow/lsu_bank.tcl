# lsu_bank: one layout, placed R0, MX and MY at the top
# The bus edge is the south edge, the inner edge (results, ok exchange) the west edge.

set die_area [list 0 0 $bank_width $bank_height]
set core_margin 1.08
set core_area [list $core_margin $core_margin [um [expr {$bank_width - $core_margin}]] [um [expr {$bank_height - $core_margin}]]]

set utilization_target 46
set place_density 0.58
set min_routing_layer M2
set max_routing_layer M6
set scan_chains 16
set pdn_script pdn_partition.tcl
set abstract 1

# macro row along the north edge: four data macros, the two tag macros, four data macros
# Every macro has its pins on its west side, so each one gets a routing channel there.
set macro_row {fakeregfile_128x64 4 fakeram7_128x64 2 fakeregfile_128x64 4}
set macro_halo_y 1.08

# denser M5 over the macros for their 1.5 mW each
set macro_strap_pitch 2.16

# pins, west to east on the bus edge; the inner edge keeps below the 33.6 um data macros,
# whose first pin channel runs up that edge
# Each edge keeps one layer. A mirrored copy lands a pin on the top's track only where twice the
# layer's track offset matches its position modulo the pitch, and no one position does so for M3 and
# M5 together (or M4 and M6): u_bank0 (MY) is placed for M5, u_bank2 and u_bank3 (MX) for M4.
# bus pins on every track of their one layer
set pin_track_step 1
set macro_row_bottom [um [expr {$bank_height - $core_margin - 33.6 - $macro_halo_y}]]
# The slot bus takes the whole edge first, so that u_bank3's copy crosses u_bank2 on every M7 track
# there (about 11.5 bits a micron against 13.8 free tracks between the top's straps). Status, fill
# and victim pins then take the free tracks between its bits over the end nearest the fill strip, so
# that no stretch of the edge has a pin on more than about three tracks in four.
set pin_rules [list \
  {bottom 2 6 {M5} {clk rst_n scan_en bank_id* scan_in* scan_out*}} \
  {bottom 6 132 {M5} {slot_new* rel* slot_bus*}} \
  {bottom 40 132 {M5} {out_served* out_complete* out_miss* out_row1* bank_ready fill_* vic_*}} \
  [list left 2 [um [expr {$macro_row_bottom - 1}]] {M4} {ok_out* ok_in* res_valid* res_id* res_data*}]]
