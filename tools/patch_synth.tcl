lassign $argv module out source flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {R L SL} {
  foreach family {INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $family].lib.gz
  }
}

# the base netlist's bars, and only the flavours asked for; the patch has no flops, which the layout
# script adds as scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*}
foreach vt {R L SL} {
  if {$vt ni $flavours} {
    set_dont_use "*_ASAP7_75t_$vt"
  }
}
set_design_rules -same_polarity

read_rtl -top $module $source
synthesize -effort high -goal speed -period 100
report_cell_usage -flat
write_netlist -flat $out
