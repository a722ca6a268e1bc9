# THE ROUTED DATABASE FOR AN ECO SESSION
# Libraries of both corners, the routed database as the route stage left it,
# its constraints and the layer parasitics. The global router is not
# started, so master swaps do not reach its callbacks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
read_sdc $::env(RESULTS_DIR)/5_route_pre_eco.sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
