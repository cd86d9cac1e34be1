set platform $::env(PLATFORM_DIR)

# slow and fast corners for repair; the SRAMs have a typical view only, so it serves both
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach family {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
