set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $::env(OUT)/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]

# The router follows every change from here, so that only the touched nets are routed again.
global_route -start_incremental

# base cells and places, for the count of moved cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Input signals of the base partition that nothing reads: the top gave their wires no hold repair, since
# the partition's timing views had no check on them. Any that the patch reads gets a hold delay below.
proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
set unread_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] == 0} {
    lappend unread_inputs [$bterm getName]
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [input_loads [$iterm getNet]]] == 0)} {
        lappend unread_inputs [$bterm getName]
      }
    }
  }
}
puts "eco_patch: [llength $unread_inputs] input signals unread in the base"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no cell $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_patch: $inst_name/$pin is unconnected"
  }
  return $net
}

# An input port's net, or the net behind its port buffer where it has one.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_patch: net $name exists"
  }
  return $net
}

# scan flops
# Each new flop is placed beside a base flop of its clock domain, takes that flop's clock leaf and
# scan enable, and follows it in its scan chain.
set new_cells {}
set chain_inserts {}

# The path from a flop's output to the next SI of its chain: the input pins met on the way, ending at
# the SI. Repair may have put buffers, inverter pairs and hold cells on it, some shared with logic.
proc scan_path {net {depth 0} {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      return [list $iterm]
    }
  }
  if {$depth >= 10} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set flip [expr {$inverted ^ [string match INV* $master]}]
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set rest [scan_path [$out getNet] [expr {$depth + 1}] $flip]
        if {[llength $rest] > 0} {
          return [concat [list $iterm] $rest]
        }
      }
    }
  }
  return {}
}

proc add_flop {prefix name master_name beside} {
  global db new_cells chain_inserts
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  set neighbour [find_inst $beside]
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [pin_net $beside CLK]
  [$inst findITerm SE] connect [pin_net $beside SE]

  set qn_net [new_net "[regsub -all {[^A-Za-z0-9_.]} $name _]_qn"]
  [$inst findITerm QN] connect $qn_net

  # The next SI in the chain may sit behind hold buffers; the new flop goes just ahead of that SI.
  set successor [lindex [scan_path [pin_net $beside QN]] end]
  if {$successor eq ""} {
    error "eco_patch: $beside ends its scan chain"
  }
  [$inst findITerm SI] connect [$successor getNet]

  # a hold buffer between the new flop and the next SI, as the base chains have where flops sit close
  set hold [odb::dbInst_create [ord::get_db_block] [$db findMaster BUFx2_ASAP7_75t_R] "${prefix}_scan_hold_[llength $chain_inserts]"]
  set hold_net [new_net "${prefix}_scan_hold_net_[llength $chain_inserts]"]
  [$hold findITerm A] connect $qn_net
  [$hold findITerm Y] connect $hold_net
  $successor disconnect
  $successor connect $hold_net
  lappend new_cells $hold
  lappend new_cells $inst
  lappend chain_inserts [list $beside [$inst getName]]
  return $inst
}

# store priority: the wait count and the store turn beside the slot valid bits, the select term
# beside the block bits
set valid_flop(0) {u_slots.valid[0]$_SDFF_PP0_}
set store_flops {}
for {set k 0} {$k < 4} {incr k} {
  add_flop eco_a "u_slots.store_wait\[$k\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_SL "u_slots.valid\[$k\]\$_SDFF_PP0_"
}
add_flop eco_a {u_slots.store_turn$_SDFF_PP0_} SDFHx4_ASAP7_75t_SL {u_slots.valid[4]$_SDFF_PP0_}

# one slot per bank access: the CTRL bit in pclk beside COUNT_EN, its synchronizer beside
# COUNT_EN's
add_flop eco_b {u_apb.one_slot_reg$_DFFE_PP_} SDFHx1_ASAP7_75t_R {u_apb.count_enable_reg$_DFFE_PP_}
add_flop eco_b {u_apb.u_one_slot_sync.stage1$_SDFF_PP0_} SDFHx1_ASAP7_75t_R {u_apb.u_count_enable_sync.stage1$_SDFF_PP1_}
add_flop eco_b {u_apb.u_one_slot_sync.stage2$_SDFF_PP0_} SDFHx4_ASAP7_75t_R {u_apb.u_count_enable_sync.stage2$_SDFF_PP1_}

# The patch logic's ports, each an existing net or a new one. blocked_turn_n takes over every
# function load of the block bits' outputs, and prdata_1_new_d the D pin of the read data's bit 1.
set connect {}
dict set connect rst_n [port_net rst_n]
for {set s 0} {$s < 8} {incr s} {
  dict set connect "valid_n\[$s\]" [pin_net "u_slots.valid\[$s\]\$_SDFF_PP0_" QN]
  dict set connect "blocked_n\[$s\]" [pin_net "u_slots.blocked\[$s\]\$_SDFF_PP0_" QN]
  dict set connect "store_n\[$s\]" [pin_net "u_slots.g_record\[$s\].stored\[168\]\$_DFF_P_" QN]
  dict set connect "blocked_turn_n\[$s\]" [new_net "eco_a_blocked_turn_n_$s"]
}
for {set p 0} {$p < 4} {incr p} {
  dict set connect "port_ok_n\[$p\]" [pin_net "u_lanes.port_ok\[$p\]\$_SDFF_PP0_" QN]
}
for {set k 0} {$k < 4} {incr k} {
  set flop "u_slots.store_wait\[$k\]\$_SDFF_PP0_"
  dict set connect "store_wait_n\[$k\]" [pin_net $flop QN]
  dict set connect "store_wait_d\[$k\]" [new_net "eco_a_store_wait_d_$k"]
  [[find_inst $flop] findITerm D] connect [dict get $connect "store_wait_d\[$k\]"]
}
dict set connect store_turn_n [pin_net {u_slots.store_turn$_SDFF_PP0_} QN]
dict set connect store_turn_d [new_net eco_a_store_turn_d]
[[find_inst {u_slots.store_turn$_SDFF_PP0_}] findITerm D] connect [dict get $connect store_turn_d]

foreach port {apb_psel apb_penable apb_pwrite} {
  dict set connect $port [port_net $port]
}
for {set k 2} {$k < 12} {incr k} {
  dict set connect "apb_paddr\[$k\]" [port_net "apb_paddr\[$k\]"]
}
dict set connect apb_pwdata_1 [port_net {apb_pwdata[1]}]
dict set connect apb_pready_n [pin_net {u_apb.apb_pready$_DFF_P_} QN]
dict set connect ask_n [pin_net {u_apb.ask$_DFFE_PP_} QN]
dict set connect apb_rst_n_n [pin_net {u_apb.u_apb_reset_sync.stage2$_DFF_P_} QN]
dict set connect one_slot_reg_n [pin_net {u_apb.one_slot_reg$_DFFE_PP_} QN]
dict set connect one_slot_reg_d [new_net eco_b_one_slot_reg_d]
[[find_inst {u_apb.one_slot_reg$_DFFE_PP_}] findITerm D] connect [dict get $connect one_slot_reg_d]
set prdata_d [[find_inst {u_apb.apb_prdata[1]$_DFF_P_}] findITerm D]
dict set connect prdata_1_d [$prdata_d getNet]
dict set connect prdata_1_new_d [new_net eco_b_prdata_1_new_d]
$prdata_d disconnect
$prdata_d connect [dict get $connect prdata_1_new_d]
dict set connect sync_stage1_n [pin_net {u_apb.u_one_slot_sync.stage1$_SDFF_PP0_} QN]
foreach stage {1 2} {
  set flop "u_apb.u_one_slot_sync.stage$stage\$_SDFF_PP0_"
  dict set connect sync_stage${stage}_d [new_net "eco_b_sync_stage${stage}_d"]
  [[find_inst $flop] findITerm D] connect [dict get $connect sync_stage${stage}_d]
}

# Every load of a block bit's output moves to the patched select. The scan path to the next SI
# then leaves the shared cells where it branches off them, and takes the flop's output again, through
# a new inverter where that branch point is inverted.
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
for {set s 0} {$s < 8} {incr s} {
  set from [dict get $connect "blocked_n\[$s\]"]
  set to [dict get $connect "blocked_turn_n\[$s\]"]
  set path [scan_path $from]
  if {[llength $path] == 0} {
    error "eco_patch: block bit $s has no scan successor"
  }

  # the last pin of the path whose net also feeds logic
  set branch 0
  set inverted 0
  set branch_inverted 0
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    set cell [[lindex $path $k] getInst]
    if {[string match INV* [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set out_net [[lindex $path [expr {$k + 1}]] getNet]
    if {[llength [lmap pin [$out_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] > 1} {
      set branch [expr {$k + 1}]
      set branch_inverted $inverted
    }
  }

  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && ($branch > 0 || $iterm ne [lindex $path 0])} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  if {$branch > 0} {
    set tail [lindex $path $branch]
    $tail disconnect
    if {$branch_inverted} {
      set inverter [odb::dbInst_create $block $inverter_master "eco_a_scan_inverter_$s"]
      set inverted_net [new_net "eco_a_scan_n_$s"]
      [$inverter findITerm A] connect $from
      [$inverter findITerm Y] connect $inverted_net
      $tail connect $inverted_net
      lappend new_cells $inverter
    } else {
      $tail connect $from
    }
  }
}

# patch cells from the synthesized netlists, named eco_a_ and eco_b_ after the ECO and the
# netlist's own name
set local_nets {}
foreach {prefix path} [list eco_a [lindex $::env(PATCH_NETLISTS) 0] eco_b [lindex $::env(PATCH_NETLISTS) 1]] {
  set cells {}
  set patch_file [open $path]
  foreach line [split [read $patch_file] "\n"] {
    if {[regexp {^  ([A-Za-z0-9_]+) (\S+) \($} $line -> master_name cell]} {
      lappend cells [list $master_name $cell {}]
    } elseif {[regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net_name]} {
      lset cells end 2 [concat [lindex $cells end 2] [list $pin [string trim $net_name]]]
    } elseif {[regexp {^\s*assign } $line]} {
      error "eco_patch: $path has an assign: $line"
    }
  }
  close $patch_file
  if {[llength $cells] == 0} {
    error "eco_patch: $path gave no cells"
  }
  foreach cell_entry $cells {
    lassign $cell_entry master_name cell pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_[string trim $cell _]"]
    lappend new_cells $inst
    foreach {pin net_name} $pins {
      if {[dict exists $connect $net_name]} {
        set net [dict get $connect $net_name]
      } elseif {[regexp {^_\d+_$} $net_name]} {
        set key $prefix$net_name
        if {![dict exists $local_nets $key]} {
          dict set local_nets $key [new_net "${prefix}_net[string trim $net_name _]"]
        }
        set net [dict get $local_nets $key]
      } else {
        error "eco_patch: $path: $cell/$pin names $net_name, which is neither a port nor a patch net"
      }
      [$inst findITerm $pin] connect $net
    }
  }
}

# every selected port of the patch must be connected
dict for {name net} $connect {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "eco_patch: patch port $name reaches nothing"
  }
}

# one slot per bank access: each compare result that a slot record stores is cleared while the
# synchronized CTRL bit is 1. One AND gate serves every record flop that a net feeds; other loads of
# the net keep it as it is.
set one_slot_n [pin_net {u_apb.u_one_slot_sync.stage2$_SDFF_PP0_} QN]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set gated {}
foreach inst [$block getInsts] {
  if {![regexp {^u_slots\.g_record\[\d+\]\.stored_(head_)?equal\[\d+\]} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set d [$inst findITerm D]
  dict lappend gated [[$d getNet] getName] $d
}
set gate_index 0
dict for {net_name d_pins} $gated {
  set gate [odb::dbInst_create $block $and_master "eco_b_equal_gate_$gate_index"]
  set out [new_net "eco_b_equal_gated_$gate_index"]
  incr gate_index
  [$gate findITerm A] connect [$block findNet $net_name]
  [$gate findITerm B] connect $one_slot_n
  [$gate findITerm Y] connect $out
  foreach d $d_pins {
    $d disconnect
    $d connect $out
  }
  lappend new_cells $gate
}
puts "eco_patch: [dict size $gated] record compare nets gated for [llength [join [dict values $gated]]] flops"

# places of the new gates: the mean of the placed cells on their nets, leaving out nets of more
# than 16 pins (reset, the synchronized CTRL bit), which would pull them towards the middle
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Gates are placed three times over, so that gates fed only by new gates follow them.
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set place [mean_place $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco_patch: [$inst getName] has no place"
  }
}

# The synchronized bit reaches the compare gates through buffers, one for each group of up to 12
# gates in a band of rows, placed at the group's middle.
set gates [lsearch -all -inline -glob [lmap inst $new_cells {$inst getName}] eco_b_equal_gate_*]
set gates [lsort -command {apply {{a b} {
  lassign [[[ord::get_db_block] findInst $a] getLocation] ax ay
  lassign [[[ord::get_db_block] findInst $b] getLocation] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $gates]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set root [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] eco_b_one_slot_root]
set root_net [new_net eco_b_one_slot_root_n]
[$root findITerm A] connect $one_slot_n
[$root findITerm Y] connect $root_net
lappend new_cells $root
set group_index 0
for {set first 0} {$first < [llength $gates]} {incr first 12} {
  set group [lrange $gates $first [expr {$first + 11}]]
  set buffer [odb::dbInst_create $block $buffer_master "eco_b_one_slot_buffer_$group_index"]
  set out [new_net "eco_b_one_slot_n_$group_index"]
  incr group_index
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $out
  set xs {}
  set ys {}
  foreach name $group {
    set gate [$block findInst $name]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $out
    lassign [$gate getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
}
set place [mean_place $root]
$root setLocation {*}$place
$root setPlacementStatus PLACED
puts "eco_patch: $group_index buffers for the synchronized CTRL bit"

# The store-turn term sits in the release loop: the inverters of the store bits that feed it are
# sized up, since the patch netlist was mapped without its loads.
set strong_inverter [$db findMaster INVx3_ASAP7_75t_SL]
for {set s 0} {$s < 8} {incr s} {
  foreach net [list [dict get $connect "blocked_turn_n\[$s\]"]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          set cell [$driver getInst]
          if {[$driver isOutputSignal] && [string match eco_a_* [$cell getName]] && [string match INV* [[$cell getMaster] getName]]} {
            $cell swapMaster $strong_inverter
          }
        }
      }
    }
  }
}

# Hold at the top. The top repaired hold on its wires to this partition against the base's timing
# views, so a patch path from an input port that is shorter than the base's paths raises that pin's hold
# requirement beyond what the top's wire delivers. Each APB input that the patch reads therefore reaches
# the patch's own loads through a chain of hold buffers; the base's loads keep the port net as it is.
# Three buffers (about 36 ps at FF and 75 ps at SS) cover the largest rise without them, apb_pwrite's
# (+32 ps at FF, +71 ps at SS), and apb_pwdata[1], which the base leaves unread so that the top's wire
# to it has no hold delay at all (-47 ps at SS, -33 ps at FF), takes six. The core reset, the patch's
# other input, is a clk input with a setup budget, and the top meets its hold with the patch as it is.
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set newly_read {}
set delayed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port_loads [input_loads [port_net $name]]
  set loads [lmap iterm $port_loads {expr {[lsearch -exact $new_cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  set unread [expr {[lsearch -exact $unread_inputs $name] >= 0}]
  if {[llength $loads] == 0} {
    continue
  }
  if {$unread} {
    lappend newly_read $name
  }
  if {![string match apb_* $name]} {
    if {$unread} {
      error "eco_patch: the patch reads $name, which the base leaves unread and which has no hold delay rule"
    }
    continue
  }
  set chain_cells [expr {$unread ? 6 : 3}]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  set from [port_net $name]
  for {set k 0} {$k < $chain_cells} {incr k} {
    set cell [odb::dbInst_create $block $hold_master "eco_b_port_hold_${tag}_$k"]
    set out [new_net "eco_b_port_hold_${tag}_net_$k"]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $out
    set f [expr {($k + 0.5) / $chain_cells}]
    $cell setLocation [expr {int($pin_x + $f * ($load_x - $pin_x))}] [expr {int($pin_y + $f * ($load_y - $pin_y))}]
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    set from $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  lappend delayed "$name:$chain_cells"
}
puts "eco_patch: inputs unread in the base and read by the patch: [join $newly_read { }]"
puts "eco_patch: hold buffers ahead of the patch's loads of [join $delayed { }]"

global_connect

# Base cells are locked while the new cells are legalized, so that only the new cells and the fill
# move. Fill is taken out and placed again afterwards.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco_patch: $added cells added, $moved base cells moved"

# every net with a new or moved pin is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] && [lsearch -exact $new_cells $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach name {blocked_n blocked_turn_n} {
  for {set s 0} {$s < 8} {incr s} {
    set net [dict get $connect "$name\[$s\]"]
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_patch: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
detailed_route -output_drc $reports/patch_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# the chain order after the patch, for the chain list
set chain_file [open $::env(OUT)/chain_inserts.txt w]
foreach insert $chain_inserts {
  puts $chain_file [join $insert " "]
}
close $chain_file

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/patch_summary.rpt
report_worst_slack -min -digits 1 >> $reports/patch_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/patch_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/patch_hold.rpt
# the patch paths behind each hold chain, at both corners
set port_report [open $reports/patch_port_hold.rpt w]
close $port_report
foreach entry $delayed {
  set tag [regsub -all {[^A-Za-z0-9]} [lindex [split $entry :] 0] _]
  foreach scene {fast slow} {
    report_checks -path_delay min -through [get_pins eco_b_port_hold_${tag}_0/A] -scenes $scene -digits 1 >> $reports/patch_port_hold.rpt
  }
}

write_db $::env(OUT)/patch.odb
