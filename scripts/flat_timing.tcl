proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc must_read {file} {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

proc must_be_spef {file} {
  set handle [open $file]
  set first [gets $handle]
  close $handle
  if {![string match {\*SPEF *} $first]} {
    stop "$file is not a SPEF file"
  }
}

# inputs
set mode [setting LSU_MODE]
set top [setting FLAT_TOP]
set netlists [setting FLAT_NETLISTS]
set sdc_files [setting FLAT_SDC]
set out [setting FLAT_OUT]
set partitions [setting FLAT_PARTITIONS none]
if {$partitions eq "none"} {
  set partitions {}
}
set parasitics [setting FLAT_PARASITICS none]
if {$parasitics eq "none"} {
  set parasitics {}
}
set corner_tags {slow ss fast ff}

foreach file [concat $netlists $sdc_files] {
  must_read $file
}
set spef_reads {}
set covered {}
foreach entry $parasitics {
  if {![regexp {^([^=]*)=(.+)$} $entry -> path file]} {
    stop "parasitics entry '$entry' is not INSTANCE=FILE"
  }
  foreach {corner tag} $corner_tags {
    set spef [string map [list @CORNER@ $tag] $file]
    must_read $spef
    must_be_spef $spef
    lappend spef_reads $corner $path $spef
  }
  lappend covered [expr {$path eq "" ? $top : $path}]
}
file mkdir [file dirname $out]
set thread_count [setting THREADS 1]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $thread_count
}

# libraries at SS and FF, the partitions as netlists
source [setting FLOW_DIR]/read_corners.tcl
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design $top} message]} {
  stop "link of $top failed: $message"
}

puts "flat_timing: linked $top"

# each level's wires, a partition's under its instance
foreach {corner path spef} $spef_reads {
  if {$path eq ""} {
    read_spef -corner $corner $spef
  } else {
    if {[get_cells -quiet $path] eq ""} {
      stop "no instance $path for $spef"
    }
    read_spef -corner $corner -path $path $spef
  }
}

puts "flat_timing: read [expr {[llength $spef_reads] / 3}] parasitics files"

# constraints as signed off, on the built clock tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Exceptions that the partitions' own constraints hold inside them and the top's cannot name, because the
# top sees each partition through its timing view: the crossing from pclk back to clk inside u_req (it
# ends on synchronizers or on registers a synchronized handshake holds still), and the derate of the
# SRAMs, whose views are typical only.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
puts "flat_timing: read the constraints in mode $mode"

# path groups by where a path starts and ends
set top_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[lsearch -exact $partitions $name] >= 0} {
    continue
  }
  if {[regexp {^([^/]+)/} $name -> owner] && [lsearch -exact $partitions $owner] >= 0} {
    stop "the top's cells include $name, so the partitions are not kept as instances"
  }
  lappend top_cells $cell
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    stop "$partition is not a partition instance of $top"
  }
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set partition_cells {}
foreach partition $partitions {
  set cells($partition) [get_cells -quiet $partition/*]
  if {[llength $cells($partition)] == 0} {
    stop "partition $partition holds no cells"
  }
  set partition_cells [concat $partition_cells $cells($partition)]
}

set categories {}
set crossing_groups {}
proc add_group {category name args} {
  # group_path reads its own command line again, which a {*} expansion breaks
  eval [list group_path -name $name] $args
  dict lappend ::categories $category $name
  if {$category ne "inside_partition" && $category ne "top_only"} {
    lappend ::crossing_groups $name
  }
}
foreach partition $partitions {
  set others {}
  foreach other $partitions {
    if {$other ne $partition} {
      set others [concat $others $cells($other)]
    }
  }
  add_group inside_partition inside_$partition -from $cells($partition) -to $cells($partition)
  if {[llength $others] > 0} {
    add_group partition_to_partition from_$partition -from $cells($partition) -to $others
  }
}
if {[llength $partitions] > 0} {
  add_group top_to_partition top_to_partitions -from $top_starts -to $partition_cells
  add_group partition_to_top partitions_to_top -from $partition_cells -to $top_ends
}
add_group top_only top_only -from $top_starts -to $top_ends

puts "flat_timing: [llength [concat {*}[dict values $categories]]] path groups"

# figures
proc slack_of {path} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    stop "unreadable slack '$slack'"
  }
  return $slack
}

proc worst_path {delay scene args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    if {$worst eq "" || [slack_of $path] < [slack_of $worst]} {
      set worst $path
    }
  }
  return $worst
}

proc describe {path} {
  return [format "%.1f %s %s" [slack_of $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set lines {}
proc figure {name value} {
  lappend ::lines [format "%-6s %-40s %s" $::mode $name $value]
}

figure netlists [join $netlists " "]
figure parasitics [expr {[llength $parasitics] ? [join $parasitics " "] : "none"}]
set bare {}
foreach level [concat [list $top] $partitions] {
  if {$level ni $covered} {
    lappend bare $level
  }
}
figure without_parasitics [expr {[llength $bare] ? [join $bare " "] : "none"}]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
  stop "can't read the parasitic annotation report"
}
figure unannotated_drivers $unannotated

set reports [file rootname $out]
foreach {check delay scene} {setup max slow hold min fast} {
  set worst [worst_path $delay $scene]
  if {$worst eq ""} {
    stop "no $check path at the $scene corner"
  }
  figure ${check}_${scene}_worst_ps [describe $worst]
  set worst_slack($check) [slack_of $worst]
  set grouped {}
  foreach category {inside_partition partition_to_partition top_to_partition partition_to_top top_only} {
    if {![dict exists $categories $category]} {
      continue
    }
    set category_worst ""
    foreach group [dict get $categories $category] {
      set path [worst_path $delay $scene -path_group $group]
      if {$path ne ""} {
        lappend grouped [describe $path]
      }
      if {$path ne "" && ($category_worst eq "" || [slack_of $path] < [slack_of $category_worst])} {
        set category_worst $path
      }
    }
    figure ${check}_${scene}_${category}_ps [expr {$category_worst eq "" ? "none" : [describe $category_worst]}]
  }

  # paths that no group took, such as those from a clock port
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    if {[describe $path] ni $grouped} {
      figure ${check}_${scene}_other_ps [describe $path]
    }
  }

  # the worst paths across a partition boundary, five in the summary and ten a group in the report
  if {[llength $crossing_groups] > 0} {
    set crossing {}
    foreach group $crossing_groups {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group $group \
          -group_path_count 5 -endpoint_path_count 1] {
        lappend crossing [list [slack_of $path] $path]
      }
    }
    set rank 0
    foreach item [lrange [lsort -real -index 0 $crossing] 0 4] {
      incr rank
      figure ${check}_${scene}_crossing_${rank}_ps [describe [lindex $item 1]]
    }
    report_checks -path_delay $delay -scenes $scene -path_group $crossing_groups -group_path_count 10 \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${reports}_${check}_crossing.rpt
  }
  report_checks -path_delay $delay -scenes $scene -group_path_count 3 -digits 1 > ${reports}_${check}.rpt
}

# The release loop keeps 100 ps of setup for the ECO terms: from the slot records, blocking and order
# registers to the slot, skid and lane registers and the skids' clock gates.
set loop_margin [setting LOOP_MARGIN_PS 100]
if {$mode eq "func" && [lsearch -exact $partitions u_req] >= 0} {
  set loop_start [get_cells -quiet -filter "ref_name =~ *DF*" {u_req/u_slots.*}]
  set loop_end [concat [get_cells -quiet -filter "ref_name =~ *DF*" {u_req/u_slots.* u_req/g_port* u_req/u_lanes.*}] \
    [get_cells -quiet -filter "ref_name =~ ICG*" {u_req/u_slots.* u_req/g_port* u_req/u_lanes.*}]]
  if {[llength $loop_start] == 0 || [llength $loop_end] == 0} {
    stop "no release loop registers in u_req"
  }
  set loop [worst_path max slow -from $loop_start -to $loop_end]
  if {$loop eq ""} {
    stop "no release loop path at the slow corner"
  }
  figure release_loop_slow_worst_ps [describe $loop]
  figure release_loop_registers "[llength $loop_start] to [llength $loop_end]"
  set loop_slack [slack_of $loop]
  report_checks -path_delay max -scenes slow -from $loop_start -to $loop_end -group_path_count 3 -digits 1 \
    > ${reports}_loop.rpt
}

set summary [open $out w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# the figures stand in the summary either way; a negative worst slack fails the run
set misses {}
foreach check {setup hold} {
  if {$worst_slack($check) < 0} {
    lappend misses [format "%s by %.1f ps" $check [expr {-$worst_slack($check)}]]
  }
}
if {[info exists loop_slack] && $loop_slack < $loop_margin} {
  lappend misses [format "the release loop's %d ps by %.1f ps" $loop_margin [expr {$loop_margin - $loop_slack}]]
}
if {[llength $misses] > 0} {
  stop "mode $mode misses [join $misses {, }]"
}
puts "flat_timing: mode $mode meets setup and hold"
