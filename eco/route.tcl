# DETAILED ROUTE AND FILL OF THE ECO
# Access points are found again for every pin, since new cells now stand
# beside cells whose pins the start's router reached from those places.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]

pin_access
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
