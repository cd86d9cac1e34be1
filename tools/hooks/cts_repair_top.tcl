# Setup repair after the top's tree, on the failing paths alone. Without -few_cells the repair sizes
# every cell together before detailed routing: for one endpoint 32 ps short (u_req/scan_en) it resized
# 6,597 cells and added 1,482 buffers, most of them in the junction of the channels above u_req and at
# the notch corner, where detailed routing then left 730 violations. Placement's buffers stay.
repair_timing -setup -skip_buffer_removal -few_cells
