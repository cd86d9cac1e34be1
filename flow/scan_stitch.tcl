# Chains are stitched by location once global placement has spread the flops. The flops of one
# clock domain are cut into horizontal strips of equal count, one strip a chain, and each strip is
# walked out and back, so that both ends of every chain lie on the side of the scan ports and the
# port wires stay short. Each SI takes the QN of the flop before it, so a chain inverts at every
# stage, and the chain list records that polarity for the shift test.

set block [ord::get_db_block]
set chain_limit 300

# A net left without loads loses its drivers too, as long as they are ties or buffers, and so on
# back towards the tie cell that held the RTL's constant.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# flops by clock domain
array set clock_of {}
set domains {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set flops {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock $clock_name -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[info exists clock_of($name)]} {
      error "scan_stitch: $name is clocked by both $clock_of($name) and $clock_name"
    }
    set clock_of($name) $clock_name
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $flops] > 0} {
    lappend domains [list $clock_name [llength $flops]]
    set domain_flops($clock_name) $flops
  }
}

# the largest domain takes the first chains, so the small APB domain ends the port range
set domains [lmap domain [lsort -integer -decreasing -index 1 $domains] {lindex $domain 0}]
set unclocked {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists clock_of([$inst getName])]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "scan_stitch: [llength $unclocked] scan flops have no clock, for example [lrange $unclocked 0 4]"
}

# chains per domain: each its least share under the limit, then the spare chains to the
# domain with the longest chains, so that every declared port pair is used
set needed 0
foreach clock_name $domains {
  set count [llength $domain_flops($clock_name)]
  set chains($clock_name) [expr {($count + $chain_limit - 1) / $chain_limit}]
  incr needed $chains($clock_name)
  puts "scan_stitch: $clock_name has $count flops, at least $chains($clock_name) chains"
}
if {$needed > $scan_chains} {
  error "scan_stitch: $needed chains of at most $chain_limit flops are needed, the level declares $scan_chains"
}
for {set spare [expr {$scan_chains - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  foreach clock_name $domains {
    set mean [expr {double([llength $domain_flops($clock_name)]) / $chains($clock_name)}]
    if {$longest eq "" || $mean > $longest_mean} {
      set longest $clock_name
      set longest_mean $mean
    }
  }
  incr chains($longest)
}

# the side of the die that holds the scan ports
set die [$block getDieArea]
set port_x 0.0
set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2}]
    incr port_count
  }
}
if {$port_count == 0 || $port_x / $port_count < ([$die xMin] + [$die xMax]) / 2} {
  set outward increasing
  set inward decreasing
} else {
  set outward decreasing
  set inward increasing
}

# strips bottom to top, each walked away from the ports along its lower half and back along its upper half
set chain_list {}
foreach clock_name $domains {
  set flops [lsort -integer -index 2 $domain_flops($clock_name)]
  set count [llength $flops]
  set strips $chains($clock_name)
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach flop [lsort -integer -$outward -index 1 [lrange $members 0 [expr {$half - 1}]]] {
      lappend order [lindex $flop 0]
    }
    foreach flop [lsort -integer -$inward -index 1 [lrange $members $half end]] {
      lappend order [lindex $flop 0]
    }

    # a chain must not end on a synchronizer's first stage, so the last other flop takes the end
    set tail [llength $order]
    while {$tail > 0 && [string match -nocase {*sync*stage1*} [[lindex $order [expr {$tail - 1}]] getName]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "scan_stitch: a chain of $clock_name holds only synchronizer first stages"
    }
    set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list [lindex $order [expr {$tail - 1}]]]]
    lappend chain_list [list $clock_name $order]
  }
}

# stitch: scan_in[k], SI and QN down the chain, scan_out[k]
set list_file [open $::env(OUT)/scan_chains.txt w]
puts $list_file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT OUT_INVERTED, then each flop from scan_in with its"
puts $list_file "# polarity: 1 where it holds the complement of the bit shifted in at scan_in"
set index 0
set link 0
foreach chain $chain_list {
  lassign $chain clock_name order
  set length [llength $order]
  puts $list_file "chain $index $clock_name $length scan_in\[$index\] scan_out\[$index\] [expr {$length % 2}]"

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: the level has no scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: SI of [$inst getName] is already connected"
    }
    $si connect $net
    puts $list_file "  [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
    incr position

    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_$link"]
      incr link
      $qn connect $net
    }
  }

  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tie_net ne "NULL"} {
    remove_dead_net $tie_net
  }
  incr index
}
close $list_file
puts "scan_stitch: $index chains stitched"
