set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

foreach vt {R L SL} {
  foreach family {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# the kit's SRAM views are typical only, so the same file serves every corner
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list @CORNER@ [string tolower $corner]] $lib]
  }
}
