proc stop {message} {
  puts "layout_figures: $message"
  exit 1
}

foreach name {LEVEL DEF OUT FLOW_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set inputs [list $::env(DEF)]
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend inputs {*}$::env(BLOCK_LEFS)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

set flow_dir $::env(FLOW_DIR)
source $flow_dir/read_lef.tcl
read_def $::env(DEF)
source $flow_dir/top_outline.tcl
source [file join [file dirname [info script]] layout_rules.tcl]
set settings_dir $flow_dir
if {[info exists ::env(SETTINGS_DIR)]} {
  set settings_dir $::env(SETTINGS_DIR)
}
source $settings_dir/$level.tcl

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "no placed cells in $::env(DEF)"
}
set lines {}
set failures 0

# utilization of the level's own rows
set core_um2 [core_area_um2 $core_area]
lassign [cell_areas $block] cell_um2 macro_um2 macros
set free_um2 [expr {$core_um2 - $macro_um2}]
if {$cell_um2 <= 0 || $free_um2 <= 0} {
  stop "no cell area or no core left beside the macros"
}
set utilization [expr {100.0 * $cell_um2 / $free_um2}]
set verdict ""
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  if {abs($utilization - $target) > $utilization_tolerance} {
    set verdict [format "more than %g points from the target %d%%" $utilization_tolerance $target]
    incr failures
  } else {
    set verdict [format "target %d%%" $target]
  }
}
lappend lines [format "%-10s utilization %.1f%% (%.0f um2 of cells, %.0f um2 of core less %.0f um2 of macros) %s" \
  $level $utilization $cell_um2 $core_um2 $macro_um2 $verdict]

# channels between the partitions at the top
if {$level eq "hudson_lsu"} {
  set channels [block_channels $macros $channel_limit]
  if {[llength $channels] == 0} {
    stop "no channel found between [llength $macros] partitions"
  }
  foreach channel [lsort -real -decreasing -index 2 $channels] {
    lassign $channel first second gap
    set verdict ""
    if {$gap < 0} {
      set verdict "overlap"
      incr failures
    } elseif {$gap > $channel_limit} {
      set verdict [format "over %g um" $channel_limit]
      incr failures
    }
    lappend lines [format "%-10s channel %s %s %.3f um %s" $level $first $second $gap $verdict]
  }
}

set out [open $::env(OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failures > 0} {
  puts "layout_figures $level: $failures figures miss the specification"
  exit 1
}
