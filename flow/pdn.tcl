# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, intermediate straps on M5 and M6, M7 straps only under
# the M9 straps to carry the via stack, main straps on M8 and M9. The block
# supply pins are the M9 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, so their cut pitch
# is set by hand.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each SRAM has its supply on horizontal M4 bars, joined by the M5 straps
# that cross it.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_grid -layers {M4 M5}
