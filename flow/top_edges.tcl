# The router takes the notch as an obstruction, so a port shape that touches a notch edge is a short
# and a spacing fault against it. The ports on the notch edges stand 96 nm inside it instead, beyond
# the 72 nm that wide metal asks for on M4 to M6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set notch_clearance 0.096
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    if {[$box yMin] == round($notch_y * $dbu) && $x < $notch_x} {
      set y [expr {$y + $notch_clearance}]
    } elseif {[$box xMin] == round($notch_x * $dbu) && $y < $notch_y} {
      set x [expr {$x + $notch_clearance}]
    } else {
      continue
    }
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] -pin_size $size
    incr moved
  }
}
if {$moved == 0} {
  error "top_edges: no port on a notch edge"
}
puts "top_edges: $moved ports moved $notch_clearance um inside the notch edges"

# routing blockages that the top sets, each {layer x1 y1 x2 y2} in um
if {[info exists route_blockages]} {
  foreach blockage $route_blockages {
    lassign $blockage layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}
