# GLOBAL ROUTE
# The stock step repairs design and timing again on global-route parasitics,
# with the margins of flow/cts.mk, and then repairs antennas.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
