# outlines of all three levels and where the partitions sit in the top, in um
#
# Sizes are snapped so that a copy placed R0, MX or MY lands on the routing tracks:
# widths are multiples of 1.728 um (site 0.054 and pitches 0.036, 0.048, 0.064),
# heights are multiples of 2.16 um (two rows and the M4 pitch).

proc snap_up {value grid {phase 0}} {
  set value_nm [expr {round($value * 1000)}]
  set grid_nm [expr {round($grid * 1000)}]
  set phase_nm [expr {round($phase * 1000)}]
  set steps [expr {int(ceil(double($value_nm - $phase_nm) / $grid_nm))}]
  return [format %.3f [expr {($steps * $grid_nm + $phase_nm) / 1000.0}]]
}

proc snap_down {value grid} {
  set grid_nm [expr {round($grid * 1000)}]
  return [format %.3f [expr {(round($value * 1000) / $grid_nm) * $grid_nm / 1000.0}]]
}

proc um {value} {
  return [format %.3f $value]
}

# lsu_bank
# First synthesis: 11,880 cells and 1,797 um2 besides the macros. Scan flops, taps and the
# buffers and sizing of placement bring that to 2,145 um2, which at 46% of the core less
# 2,969 um2 of macros needs 7,630 um2. The width stays near the plan's 135 um, which the M7
# crossing to u_bank3 needs (2,100 tracks for 1,432 bus bits and the power landing), and one
# more row pair on top leaves room for the hold buffers at the SRAM pins: a core of 132.6 um
# by 58.3 um, 45% at placement.
set bank_width 134.784
set bank_height 60.48

# lsu_req
# Synthesis: 34,659 cells. Scan flops, taps, port buffers and placement bring that to
# 6,527 um2, which at 52% needs 12,550 um2. The strip spans both upper banks (280.4 um), so
# its core is 45.4 um high.
set req_height 54.00

# channels and margins of the top
set top_edge_margin 3.456
set top_bottom_margin 1.728
set top_top_margin 1.728
set bank_channel_x 11.0
# Horizontal channels take the specification's widest, 12 um: the one above u_req carries u_bank0's
# fill, victim and scan nets, the one below it the upper banks' results on their way to the res strip.
set channel_y 12.0
set strip_gap 1.728
set res_width 6.912
set fill_width 10.368
set notch_pin_margin 1.728

# Mirrored copies keep M5 (bus edge) and M4 (inner edge) pins on the top's tracks:
# an MY copy needs x + width at 24 nm past a multiple of 48 nm, an MX copy y + height likewise.
# R0 copies sit on multiples of 144 nm in x and 192 nm in y so that every layer lines up.
set block_x(u_bank0) [snap_up $top_edge_margin 0.048 [um [expr {0.024 - fmod($bank_width, 0.048)}]]]
set block_x(u_bank1) [snap_up [expr {$block_x(u_bank0) + $bank_width + $bank_channel_x}] 0.144]
set top_width [snap_up [expr {$block_x(u_bank1) + $bank_width + $top_edge_margin}] 0.144]

set req_x [snap_up $top_edge_margin 0.144]
set req_width [snap_down [expr {$block_x(u_bank1) + $bank_width - $req_x}] 0.432]

set fill_x [um [expr {$top_width - $top_edge_margin - $fill_width}]]
set block_x(u_bank2) [snap_down [expr {$fill_x - $strip_gap - $bank_width}] 0.144]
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
set fill_box [list $fill_x $top_bottom_margin [um [expr {$fill_x + $fill_width}]] $strip_top]
