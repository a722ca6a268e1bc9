# GLOBAL ROUTE
# The stock step repairs design and timing again on global-route parasitics,
# with margins of its own, and then repairs antennas.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_margins.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
