set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_lef.tcl
source $::env(FLOW_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/$::env(OUTLINE)
source $::env(FLOW_DIR)/$::env(LEVEL).tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $::env(FLOW_DIR)/scan_swap.tcl

# macros or partitions
if {[info exists macro_row]} {
  source $::env(FLOW_DIR)/macro_row.tcl
}
if {[info exists block_placement]} {
  source $::env(FLOW_DIR)/$block_placement
}

# pins
source $::env(FLOW_DIR)/pins.tcl
if {[info exists aligned_pins]} {
  foreach rule $aligned_pins {
    align_to_block {*}$rule
  }
}
foreach rule $pin_rules {
  spread_pins {*}$rule
}
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports fit no pin rule, for example [lrange $unplaced 0 9]"
}

# taps, with the rows cut back around macros by their halos
set halo_x 1.08
if {[info exists macro_channel]} {
  set halo_x $macro_channel
}
set halo_y 1.08
if {[info exists macro_halo_y]} {
  set halo_y $macro_halo_y
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0

source $::env(FLOW_DIR)/$pdn_script
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
if {[info exists abstract]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
}
