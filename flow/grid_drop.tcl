# DATABASE AND LIBRARIES
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# STATIC DROP AT THE SLOW CORNER
# Each net is fed from all its M9 straps, which are the block's supply pins.
report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/grid_drop_$net.csv
}
