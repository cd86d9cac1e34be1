proc stop {message} {
  puts "clock_figures: $message"
  exit 1
}

foreach name {LEVEL DEF PARASITICS OUT FLOW_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set parasitics $::env(PARASITICS)
set inputs [list $::env(DEF)]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
set sdc_files {}
if {[info exists ::env(SDC)]} {
  set sdc_files $::env(SDC)
}
if {[llength $sdc_files] == 0} {
  stop "SDC is not set"
}
foreach name {BLOCK_LEFS BLOCK_LIBS} {
  if {[info exists ::env($name)]} {
    foreach file $::env($name) {
      lappend inputs [string map {@CORNER@ ss} $file]
    }
  }
}
foreach file [concat $inputs $sdc_files] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# the layout at SS in the functional mode
set ::env(CORNER) SS
set ::env(LSU_MODE) func
source $::env(FLOW_DIR)/read_lef.tcl
source $::env(FLOW_DIR)/read_liberty.tcl
read_def $::env(DEF)
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Clock pins of registers and macros, by clock. The kit's cells are flops; SRAMs and partitions
# are macros, and an SRAM keeps both of its clock pins.
array set clock_pins_of {}
array set pin_object {}
array set clock_of {}
array set kind_of {}
foreach inst [get_cells *] {
  if {[get_property $inst is_clock_gate]} {
    continue
  }
  set name [get_full_name $inst]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set pin_name [get_full_name $pin]
    lappend clock_pins_of($name) $pin
    set pin_object($pin_name) $pin
    set clock_of($pin_name) [get_full_name [lindex $clocks 0]]
    set kind_of($pin_name) [expr {[string match *_ASAP7_75t_* [get_property $inst ref_name]] ? "flops" : "macros"}]
  }
}
if {[array size clock_pins_of] == 0} {
  stop "no clocked register found"
}

# registers at the ports: behind each timed input and in front of each timed output, through
# buffers and logic. Clock ports and ports held by case analysis have no finite slack and are
# left out.
proc timed {port} {
  set slack [get_property $port slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
}

proc trace {port direction} {
  global clock_pins_of port_registers
  set nets [list [get_nets [get_full_name $port]]]
  array set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set key [get_full_name $net]
    if {[info exists seen($key)]} {
      continue
    }
    set seen($key) 1
    if {[array size seen] > 200000} {
      stop "the cone of [get_full_name $port] does not end"
    }
    set near [expr {$direction eq "forward" ? "input" : "output"}]
    set far [expr {$direction eq "forward" ? "output" : "input"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $near"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[info exists clock_pins_of($name)]} {
        set port_registers($name) 1
        continue
      }
      if {[get_property $inst is_clock_gate] || [get_property $pin is_clock]} {
        continue
      }
      foreach next [get_pins -quiet -of_objects $inst -filter "direction == $far"] {
        if {![get_property $next is_clock]} {
          lappend nets {*}[get_nets -quiet -of_objects $next]
        }
      }
    }
  }
}

array set port_registers {}
set timed_ports 0
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports && [timed $port]} {
    incr timed_ports
    trace $port forward
  }
}
foreach port [all_outputs] {
  if {[timed $port]} {
    incr timed_ports
    trace $port backward
  }
}
if {$timed_ports == 0 || [array size port_registers] == 0} {
  stop "no port register traced from $timed_ports timed ports"
}

# slew and late arrival of the rising clock edge at each clock pin, in ps
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    stop "no $property at [get_full_name $pin]"
  }
  return $value
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set port_pins {}
foreach inst [array names port_registers] {
  foreach pin $clock_pins_of($inst) {
    lappend port_pins [get_full_name $pin]
  }
}
set port_pins [lsort $port_pins]

set lines [list "level $level" "parasitics $parasitics" "timed_ports $timed_ports"]
foreach clock [lsort -unique [lmap pin [array names clock_of] {set clock_of($pin)}]] {
  foreach kind {flops macros} {
    set all_arrivals {}
    set port_arrivals {}
    set port_slews {}
    set worst_slew_pin ""
    foreach pin_name [lsort [array names clock_of]] {
      if {$clock_of($pin_name) ne $clock || $kind_of($pin_name) ne $kind} {
        continue
      }
      set pin $pin_object($pin_name)
      set arrival [figure $pin arrival_max_rise]
      lappend all_arrivals $arrival
      if {[lsearch -sorted -exact $port_pins $pin_name] >= 0} {
        lappend port_arrivals $arrival
        set slew [figure $pin slew_max]
        lappend port_slews $slew
        if {$worst_slew_pin eq "" || $slew > [lindex $worst_slew_pin 0]} {
          set worst_slew_pin [list $slew $pin_name]
        }
      }
    }
    if {[llength $all_arrivals] == 0} {
      continue
    }
    if {[llength $port_arrivals] == 0} {
      lappend lines "clock $clock kind $kind clock_pins [llength $all_arrivals] port_pins 0"
      continue
    }
    lassign [stats $all_arrivals] all_min all_mean all_max
    lassign [stats $port_arrivals] port_min port_mean port_max
    set offset [expr {max($port_max - $all_mean, $all_mean - $port_min)}]
    lappend lines [format "clock %s kind %s clock_pins %d port_pins %d slew_max_ps %.1f latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f all_mean_ps %.1f offset_from_mean_ps %.1f worst_slew_pin %s" \
      $clock $kind [llength $all_arrivals] [llength $port_arrivals] [tcl::mathfunc::max {*}$port_slews] \
      $port_min $port_mean $port_max [expr {$port_max - $port_min}] $all_mean $offset [lindex $worst_slew_pin 1]]
  }
}

file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
