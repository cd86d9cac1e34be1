set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_liberty.tcl

read_db $::env(OUT)/place.odb
foreach sdc $::env(MODEL_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl

# The constraints carry the derates for the partition's own timing. They come off here,
# since the top derates the view's arcs again.
unset_timing_derate
estimate_parasitics -placement

write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] $::env(OUT)/$::env(LEVEL)_[string tolower $corner].lib
