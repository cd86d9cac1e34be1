# where the partitions sit in the top, its strips and channels, in um

source [file join [file dirname [info script]] partition_outlines.tcl]

# channels and margins of the top
set top_edge_margin 3.456
# The far short edge takes the APB and scan ports of u_req, whose buffers need a column of rows
# beside u_req's halo.
set top_left_margin 6.912
set top_bottom_margin 1.728
set top_top_margin 1.728
set bank_channel_x 11.0
# Horizontal channels take the specification's widest, 12 um: the one above u_req carries u_bank0's
# fill, victim and scan nets, the one below it the upper banks' results on their way to the res strip.
# The partitions' positions are snapped up to their grids, which adds up to 0.19 um, so the channel
# is set a little short of that.
set channel_y 11.8
set strip_gap 1.728
# The res strip takes the results of all four banks and the ld_* registers, about 880 wires that
# turn down it from the channel above u_bank2; at 6.9 um its vertical tracks overflowed.
set res_width 13.824
set fill_width 10.368
# The request ports' buffers stand in the rows between the notch's top edge and u_req's halo. With
# one row there they were placed up to 17 um from their ports, and their wires ran through the notch.
set notch_pin_margin 3.456

# Mirrored copies keep M5 (bus edge) and M4 (inner edge) pins on the top's tracks:
# an MY copy needs x + width at 24 nm past a multiple of 48 nm, an MX copy y + height likewise.
# R0 copies sit on multiples of 144 nm in x and 192 nm in y so that every layer lines up.
set block_x(u_bank0) [snap_up $top_left_margin 0.048 [um [expr {0.024 - fmod($bank_width, 0.048)}]]]
set block_x(u_bank1) [snap_up [expr {$block_x(u_bank0) + $bank_width + $bank_channel_x}] 0.144]

set req_x [snap_up $top_left_margin 0.144]
set req_width [snap_down [expr {$block_x(u_bank1) + $bank_width - $req_x}] 0.432]

# The fill strip runs the whole height beside u_bank1 and u_req, so that the fill and victim wires of
# the upper banks reach the channel above u_req without crossing u_req. The lower banks stand one
# bank channel left of u_bank1: under u_bank1 exactly, the second and third bus copies left u_req from
# the same places on both edges, and its global route overflowed there. The res strip then lies
# under the channel between the upper banks, where their results come down.
set fill_x [snap_up [expr {max($block_x(u_bank1) + $bank_width, $req_x + $req_width) + $strip_gap}] 0.144]
set top_width [snap_up [expr {$fill_x + $fill_width + $top_edge_margin}] 0.144]
set block_x(u_bank2) [snap_down [expr {$block_x(u_bank1) - $bank_channel_x - 1.0}] 0.144]
set block_x(u_bank3) $block_x(u_bank2)
set res_x [um [expr {$block_x(u_bank2) - $strip_gap - $res_width}]]
set notch_x [um [expr {$res_x - $notch_pin_margin}]]

set mx_phase [um [expr {0.024 - fmod($bank_height, 0.048)}]]
set block_y(u_bank3) [snap_up $top_bottom_margin 0.048 $mx_phase]
set block_y(u_bank2) [snap_up [expr {$block_y(u_bank3) + $bank_height + $channel_y}] 0.048 $mx_phase]
set req_y [snap_up [expr {$block_y(u_bank2) + $bank_height + $channel_y}] 0.192]
set notch_y [um [expr {$req_y - $notch_pin_margin}]]
set block_y(u_bank0) [snap_up [expr {$req_y + $req_height + $channel_y}] 0.192]
set block_y(u_bank1) $block_y(u_bank0)
set top_height [um [expr {$block_y(u_bank0) + $bank_height + $top_top_margin}]]

set block_x(u_req) $req_x
set block_y(u_req) $req_y
set block_orient(u_req) R0
set block_orient(u_bank0) MY
set block_orient(u_bank1) R0
set block_orient(u_bank2) MX
set block_orient(u_bank3) MX

# top-level strips for the top's own registers: results by the notch, fill and miss by the outer edge
set strip_top [um [expr {$req_y - $strip_gap}]]
set res_box [list $res_x $top_bottom_margin [um [expr {$res_x + $res_width}]] $strip_top]
set fill_box [list $fill_x $top_bottom_margin [um [expr {$fill_x + $fill_width}]] [um [expr {$top_height - $top_top_margin}]]]
