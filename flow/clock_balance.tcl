set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_liberty.tcl

set stage $::env(BALANCE_FROM)
set view [string tolower $corner]
read_db $::env(OUT)/$stage.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $::env(OUT)/$::env(LEVEL)_$view.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# early and late arrival of the rising edge of clk at a pin, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_balance: no arrival of clk at [get_full_name $pin]"
  }
  return [list $early $late]
}

# a table of the view's clk pin at the given slew, by linear interpolation
proc view_latency {lib_file type slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "clock_balance: $lib_file has no $type on clk"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# the top's own registers
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    continue
  }
  lassign [rise_arrival $pin] early late
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]

set report [open $::env(OUT)/reports/${stage}_clock_balance_$view.rpt w]
puts $report "clk at $corner from $stage.odb, in ps"
puts $report [format "top registers: %d, mean %.1f, earliest %.1f, latest %.1f" $count $mean $earliest $latest]
puts $report ""
puts $report "Partitions: rising edge at the clk pin, the view's insertion delay (earliest and latest sink),"
puts $report "the flops' mean arrival inside (latency stage), and the pin's mean arrival plus each, against"
puts $report "the top registers' mean."
puts $report ""
puts $report [format "%-8s %7s %7s %6s %7s %7s %7s %9s %9s %10s" instance early late slew "view min" "view max" \
  "flops" "min - top" "max - top" "flops - top"]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set pin [get_pins $inst/clk]
  lassign [rise_arrival $pin] early late
  set slew [get_property $pin slew_max_rise]
  set master [[[$block findInst $inst] getMaster] getName]
  set lib_file [string map [list @CORNER@ $view] [lsearch -inline $::env(BLOCK_LIBS) *$master*]]
  set inside_min [view_latency $lib_file min_clock_tree_path $slew]
  set inside_max [view_latency $lib_file max_clock_tree_path $slew]
  set file [open [string map [list @CORNER@ $view] [lsearch -inline $::env(BLOCK_LATENCY) *$master*]]]
  set inside_mean [string trim [read $file]]
  close $file
  set at_pin [expr {($early + $late) / 2.0}]
  puts $report [format "%-8s %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f %9.1f %9.1f %10.1f" $inst $early $late $slew \
    $inside_min $inside_max $inside_mean [expr {$at_pin + $inside_min - $mean}] [expr {$at_pin + $inside_max - $mean}] \
    [expr {$at_pin + $inside_mean - $mean}]]
}
close $report
