# GLOBAL PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.txt
export SCAN_OUT_GATE         = AND2x2_ASAP7_75t_L

# REPAIR AND DETAILED PLACEMENT
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS   = 1
