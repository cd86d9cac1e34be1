lassign $argv level out threads slots
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, every threshold flavour; the SRAM views go last since the first library sets the units
foreach vt {R L SL} {
  foreach family {INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $family].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# the platform's own bars, and flops only where a scan twin exists: DFFHQN becomes SDFH after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

set_thread_count $threads
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$level eq "hudson_lsu"} {
  read_rtl -top $level -define LSU_SLOTS=$slots -blackbox lsu_req -blackbox lsu_bank $sources
} else {
  read_rtl -top $level -define LSU_SLOTS=$slots $sources
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc
read_sdc constraints/port_drivers.sdc

# port budgets count from the registers' mean clock arrival, as at sign-off, so the tree's depth is not charged at the ports.
# A leakier twin counts a tenth larger, which keeps SLVT well under a quarter of the cells, and a further 5% derate
# leaves layout some room beyond the sign-off derate in the constraints.
set_layout_estimate -figures {latency 0 leak_price 0.1 derate 0.05}

synthesize -effort high -stages $out/stages
report_results
report_checks -path_count 5
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$level.v
