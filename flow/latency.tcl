set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/read_liberty.tcl

set level $::env(LEVEL)
set view [string tolower $corner]
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
foreach sdc $::env(MODEL_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/${level}_$view.spef

# The flops' mean clock arrival behind the partition's clk pin, in ps. The views give only the
# earliest and latest sink, and the top's tree balances its own registers against this mean.
set latency [mean_clock_arrival clk]
set file [open $::env(OUT)/${level}_$view.latency w]
puts $file [format %.1f $latency]
close $file
puts "latency: $level at $corner, flops' mean clock arrival [format %.1f $latency] ps"
