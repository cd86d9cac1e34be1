set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
foreach name {DEF SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract_spef: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DEF)]} {
  puts "extract_spef: no layout at $::env(DEF)"
  exit 1
}

source $::env(FLOW_DIR)/read_lef.tcl
source $::env(FLOW_DIR)/read_liberty.tcl
read_def $::env(DEF)

# the kit has one set of rules, so the same wires serve the slow and the fast corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
