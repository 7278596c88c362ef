# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps of both nets on M5 to M7 at 7%, 9% and 10% of their tracks, and a dense M8 and M9 mesh
# with straps of both nets under every 20 um bump pad. The density is the same over the north strip.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 3.2

# The M8 and M9 straps of each net are 5 um apart, offset 1.25 um from the bump centres, so that four straps of each
# net lie wholly under every pad. M9 is thin, and with two straps a pad the north strip dropped 4% at the workload's
# power. At 1.5 um the straps keep the 1.0 um spacing of wide metal. The first strap of a pair is VSS.
set mesh_offset [expr {fmod($bump_offset - 1.25 - $core_margin + 5.0, 5.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $mesh_offset -extend_to_boundary

# Cut pitches keep the via arrays inside the rule deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, which the M5 straps overhead pick up
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $record_master $result_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
