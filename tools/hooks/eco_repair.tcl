# Repair on a routed layout. The router's own repair sizes every cell for slack and area unless told
# otherwise, which on the request partition resized 16,552 cells and rerouted 14,767 nets; -few_cells
# keeps setup repair to the cells of failing paths, and cell moves are left out so that placed cells stay.
repair_timing -setup -few_cells -skip_cell_moves -skip_vt_swap -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -hold_missed_only
