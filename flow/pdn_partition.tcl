# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps. The M6 straps are the partition's supply pins for the top's M7
# landing. They stop at the core, because at the die's edge they shut in the M6 signal pins of
# the inner edge (no access point for 20 of them).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch: at 5.4 um the rails of the short rows beside the bank's macros ran
# 4 um from the nearest strap, and the drop there passed the partition's share
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: their M4 supply bars reach the M6 straps through denser M5
if {[info exists macro_strap_pitch]} {
  define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE -halo 0.5
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen
