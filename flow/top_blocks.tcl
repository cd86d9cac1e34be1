# partitions at their planned places
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![info exists block_x([$inst getName])]} {
    error "top_blocks: [$inst getName] has no planned place"
  }
}
foreach instance [lsort [array names block_x]] {
  place_macro -macro_name $instance -location [list $block_x($instance) $block_y($instance)] \
    -orientation $block_orient($instance) -exact
  [$block findInst $instance] setPlacementStatus FIRM
}

# The placer spreads cells over the die's bounding box, so the notch also gets a blockage.
odb::dbBlockage_create $block 0 0 [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]

# the top's own registers are held in their strips, and their logic may join them there
foreach {name box patterns} $region_cells {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "top_blocks: no cell matches $patterns for the $name strip"
  }

  # two levels of logic that feeds only the strip's registers join them
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set sinks 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr sinks
            if {[[$load getInst] getGroup] ne $group} {
              incr outside
            }
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          incr outside
        }
      }
      if {$sinks > 0 && $outside == 0} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "top_blocks: $members cells in the $name strip"
}

# The result merge takes u_bank0 and u_bank1 together before the other two, so those gates stand in the
# channel between the upper banks, where their results leave them: one wire a bit then comes down over
# u_req to the res strip instead of two.
if {[info exists upper_merge_box]} {
  set upper_banks {u_bank0 u_bank1}
  set lower_banks {u_bank2 u_bank3}

  # the fan-in of the result registers, up to registers and partitions
  set cone [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[string match $result_registers [$inst getName]]} {
      lappend front $inst
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver_term [[$iterm getNet] getITerms] {
          set driver [$driver_term getInst]
          if {![$driver_term isOutputSignal] || [[$driver getMaster] isBlock] ||
              [[$driver getMaster] isSequential] || [dict exists $cone [$driver getName]]} {
            continue
          }
          dict set cone [$driver getName] 1
          lappend next $driver
        }
      }
    }
    set front $next
  }

  # a gate joins when it reads an upper bank or a joined gate, and no lower bank and no
  # single-load logic that stays below
  set upper [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $cone] {
      if {[dict exists $upper $name]} {
        continue
      }
      set inst [$block findInst $name]
      set from_upper 0
      set held 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set driver [[$other getInst] getName]
          if {$driver in $upper_banks || [dict exists $upper $driver]} {
            set from_upper 1
          } elseif {$driver in $lower_banks} {
            set held 1
          } elseif {$loads <= 4 && [dict exists $cone $driver]} {
            set held 1
          }
        }
      }
      if {$from_upper && !$held} {
        dict set upper $name 1
        set changed 1
      }
    }
  }
  if {[dict size $upper] == 0} {
    error "top_blocks: no result gate reads only the upper banks"
  }

  set region [odb::dbRegion_create $block upper_merge]
  $region setRegionType INCLUSIVE
  lassign $upper_merge_box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region upper_merge]
  foreach name [dict keys $upper] {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  puts "top_blocks: [dict size $upper] of [dict size $cone] result gates merge the upper banks beside them"
}

# u_req's third slot bus copy and u_bank3's own controls run straight over u_bank2 on M7 and need
# no buffer on the way. A repair buffer could only stand beside u_bank2, in the res strip, and
# would pull the bus through that column, so these nets are kept as they are.
set kept 0
foreach net [$block getNets] {
  set names {}
  set cells 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend names [[$iterm getInst] getName]
    } else {
      incr cells
    }
  }
  if {$cells == 0 && [llength [$net getBTerms]] == 0 && "u_req" in $names && "u_bank3" in $names} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "top_blocks: $kept nets between u_req and u_bank3 kept without buffers"

# u_bank0's fill stage, in the channel below u_req, reaches u_bank0's pins over u_req on M7 and along the
# channel above it. Placement's repair put its buffers on the straight line between them, and so in the
# rows between the notch and u_req: 300 of them in one build, whose global route then overflowed there.
# These nets are kept as they are; unbuffered they reach up to 557 ps of slew at u_bank0, so the routed
# top's ECO buffers those over the limit along their routed wires. One repeater each in the channel above
# u_req, beside the junction with the channel between the upper banks, crowded that junction (1,366
# router violations).
# A register drives its pin through the inverter that its QN output needs.
proc stage_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set fill_nets {}
foreach net [$block getNets] {
  set driver [stage_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0 || [llength [lsearch -all -inline -not -exact $loads u_bank0]] > 0 ||
      [llength [$net getBTerms]] > 0} {
    continue
  }
  set inverter NULL
  if {![string match u_fill_stage0.* [$driver getName]] && [regexp {^(INV|BUF)x} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [stage_driver [$iterm getNet]]
        if {$source ne "NULL"} {
          set inverter $driver
          set driver $source
        }
      }
    }
  }
  if {[string match u_fill_stage0.* [$driver getName]]} {
    lappend fill_nets $net
    # the inverter stays beside its register, in the stage's box
    if {$inverter ne "NULL" && [$inverter getGroup] eq "NULL" && [$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $inverter
    }
  }
}
if {[llength $fill_nets] == 0} {
  error "top_blocks: no net from u_bank0's fill stage to u_bank0"
}
foreach net $fill_nets {
  $net setDoNotTouch 1
}
puts "top_blocks: [llength $fill_nets] nets from u_bank0's fill stage to u_bank0 kept without buffers"
