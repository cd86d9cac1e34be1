# Repair on a routed layout. The router's own repair sizes every cell for slack and area unless told
# otherwise, which on the request partition resized 16,552 cells and rerouted 14,767 nets. Here setup is
# taken first by threshold swaps, which keep every pin and wire, and only then by -few_cells on failing
# paths without cell moves. Buffer removal is left out, so that every port
# keeps its buffer.

# Slew misses are cured by larger drivers only. repair_design buffers them instead, and on the request
# strip its 43 buffers in the crowded middle cost 40 ps and left the detailed route open.
source [file join [file dirname [info script]] eco_slew.tcl]

# A level may keep more in hand, where sign-off's extraction reads its paths a little worse.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves -skip_vt_swap -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -hold_missed_only
