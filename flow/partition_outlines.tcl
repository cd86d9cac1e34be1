# outlines of the two partitions, in um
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
# The strip spans both upper banks (280.4 um). Its height is set by the horizontal tracks across the
# middle of the strip, which every bus bit crosses, not by its area: the core is 51.84 um high (an
# outline of 54.0 um on the 2.16 um grid), where 45.36 um would hold the cells at 52%.
set req_height 54.00

