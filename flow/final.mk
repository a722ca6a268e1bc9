# FINAL REPORT
# The drop on the grid is judged by flow/grid_drop.tcl and at sign-off, so
# the stock analysis in the final report is left out.
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
