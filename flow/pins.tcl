# pin placement by rule
# Pins sit on every other track of their layer unless a level sets pin_track_step to 1, where its
# pins must be dense and every copy of the level lands on the top's tracks.
if {![info exists pin_track_step]} {
  set pin_track_step 2
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# named edges: axis of the edge, its coordinate in um, and which way is inside
set pin_edges [dict create \
  bottom [list h [expr {[$die yMin] / double($dbu)}] 1] \
  top    [list h [expr {[$die yMax] / double($dbu)}] -1] \
  left   [list v [expr {[$die xMin] / double($dbu)}] 1] \
  right  [list v [expr {[$die xMax] / double($dbu)}] -1]]
if {[info exists extra_pin_edges]} {
  set pin_edges [dict merge $pin_edges $extra_pin_edges]
}

set pin_used [dict create]
set pin_placed [dict create]

proc edge_tracks {edge layer} {
  global block tech pin_edges track_cache
  if {[info exists track_cache($edge,$layer)]} {
    return $track_cache($edge,$layer)
  }
  set axis [lindex [dict get $pin_edges $edge] 0]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer"
  }
  if {$axis eq "h"} {
    set track_cache($edge,$layer) [lsort -integer -unique [$grid getGridX]]
  } else {
    set track_cache($edge,$layer) [lsort -integer -unique [$grid getGridY]]
  }
  return $track_cache($edge,$layer)
}

proc track_is_free {edge layer index} {
  global pin_used pin_track_step
  set neighbours [list $index]
  if {$pin_track_step > 1} {
    set neighbours [list [expr {$index - 1}] $index [expr {$index + 1}]]
  }
  foreach neighbour $neighbours {
    if {[dict exists $pin_used $edge $layer $neighbour]} {
      return 0
    }
  }
  return 1
}

# the pin's shape has the layer's least width and area and lies inside the edge, so the
# notch edges of a polygon die work like outer ones
proc put_pin {port edge layer index} {
  global pin_edges pin_used pin_placed dbu tech
  lassign [dict get $pin_edges $edge] axis coordinate inward
  set position [expr {[lindex [edge_tracks $edge $layer] $index] / double($dbu)}]
  set tech_layer [$tech findLayer $layer]
  set width [$tech_layer getMinWidth]
  set length [expr {max(2 * $width, int(ceil(double([$tech_layer getArea]) / $width)))}]
  set length [expr {($length + 1) / 2 * 2}]
  set depth [expr {$coordinate + $inward * $length / 2.0 / $dbu}]
  if {$axis eq "h"} {
    set location [list $position $depth]
    set size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
  } else {
    set location [list $depth $position]
    set size [list [expr {$length / double($dbu)}] [expr {$width / double($dbu)}]]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  dict set pin_used $edge $layer $index 1
  dict set pin_placed $port [list $edge $layer $position]
}

proc rule_ports {patterns} {
  global pin_placed
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    foreach port [lsort -dictionary $matched] {
      if {![dict exists $pin_placed $port] && [lsearch -exact $ports $port] < 0} {
        lappend ports $port
      }
    }
  }
  return $ports
}

# spread ports evenly over a stretch of an edge, alternating layers by position
proc spread_pins {edge from to layers patterns} {
  global dbu pin_track_step
  set ports [rule_ports $patterns]
  if {[llength $ports] == 0} {
    return
  }
  set slots {}
  foreach layer $layers {
    set tracks [edge_tracks $edge $layer]
    for {set index 0} {$index < [llength $tracks]} {incr index $pin_track_step} {
      set position [lindex $tracks $index]
      if {$position >= $from * $dbu && $position <= $to * $dbu && [track_is_free $edge $layer $index]} {
        lappend slots [list $position $layer $index]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "pins: $count ports for [llength $slots] places on $edge $from-$to ($patterns)"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] position layer index
    put_pin [lindex $ports $i] $edge $layer $index
  }
}

# place a port on the free track of a layer nearest to a wanted position
proc place_pin_near {port edge layer wanted} {
  global dbu
  set tracks [edge_tracks $edge $layer]
  set count [llength $tracks]
  set wanted_dbu [expr {round($wanted * $dbu)}]
  set lower [lsearch -integer -sorted -bisect $tracks $wanted_dbu]
  set upper [expr {$lower + 1}]
  while {$lower >= 0 || $upper < $count} {
    if {$upper >= $count || ($lower >= 0 &&
        $wanted_dbu - [lindex $tracks $lower] <= [lindex $tracks $upper] - $wanted_dbu)} {
      set index $lower
      incr lower -1
    } else {
      set index $upper
      incr upper
    }
    if {[track_is_free $edge $layer $index]} {
      put_pin $port $edge $layer $index
      return
    }
  }
  error "pins: no free $layer track on $edge for $port"
}

# pin of a placed block instance in its parent's coordinates: layer, x, y
proc block_pin {master_name pin_name x y orient} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pins: no abstract for $master_name"
  }
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "pins: $master_name has no pin $pin_name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  switch $orient {
    R0 { set location [list [expr {$x + $px}] [expr {$y + $py}]] }
    MY { set location [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    MX { set location [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
    default { error "pins: orientation $orient" }
  }
  return [concat [[$box getTechLayer] getName] $location]
}

# line ports up with the pins of a block as the top places it: port_base[offset + k] faces
# block_base[k], or the scalar block_base; offset may use WIDTH, the block bus's width
proc align_to_block {edge master_name instance port_base block_base offset} {
  global block_x block_y block_orient level_x level_y pin_edges
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "pins: no abstract for $master_name"
  }
  set block_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name eq $block_base} {
      lappend block_pins [list 0 $name]
    } elseif {[string first "$block_base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend block_pins [list $index $name]
    }
  }
  set width [llength $block_pins]
  if {$width == 0} {
    error "pins: $master_name has no pin $block_base"
  }
  set first [expr [string map [list WIDTH $width] $offset]]
  foreach entry [lsort -integer -index 0 $block_pins] {
    lassign $entry index pin
    set port "$port_base\[[expr {$first + $index}]\]"
    if {[llength [get_ports -quiet $port]] == 0} {
      set port $port_base
      if {$width > 1 || [llength [get_ports -quiet $port]] == 0} {
        error "pins: no port faces $instance/$pin"
      }
    }
    lassign [block_pin $master_name $pin $block_x($instance) $block_y($instance) $block_orient($instance)] layer x y
    if {[lindex [dict get $pin_edges $edge] 0] eq "h"} {
      set position [expr {$x - $level_x}]
    } else {
      set position [expr {$y - $level_y}]
    }
    place_pin_near $port $edge $layer $position
  }
}
