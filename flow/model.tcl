set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_liberty.tcl

set level $::env(LEVEL)
set view [string tolower $corner]
set routed [expr {$::env(MODEL_FROM) eq "final"}]

read_db $::env(OUT)/$::env(MODEL_FROM).odb
if {$routed} {
  set ::clock_tree_built 1
}
foreach sdc $::env(MODEL_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl

# The constraints carry the derates for the partition's own timing. They come off here,
# since the top derates the view's arcs again.
unset_timing_derate

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(OUT)/${level}_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$view $::env(OUT)/${level}_$view.lib

# The abstract of the routed layout replaces the floorplan's. It is renamed into place, so
# that a level whose floorplan reads it never finds it missing.
if {$routed && $view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$level.lef.new
  file rename -force $::env(OUT)/$level.lef.new $::env(OUT)/$level.lef
}
