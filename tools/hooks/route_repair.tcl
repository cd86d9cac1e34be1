# Sizing on the global routes, on the failing paths alone. Without -few_cells the repair sizes every cell
# together before detailed routing, and even with -skip_buffering it took out 963 buffers and added 2,187
# in the request strip, resized 8,512 cells and rebuilt 321 cones of logic; the crowded middle of the strip
# then asked for up to 141% of its tracks and detailed routing stalled at about 1,200 violations.
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_cell_moves -few_cells -setup_margin $route_setup_margin
