# OUTLINE
# flow/floorplan.tcl removes the synthesis buffers before it sizes the core.
export REMOVE_ABC_BUFFERS  = 1
export OUTLINE_UTILIZATION = 0.46
export OUTLINE_ASPECT      = 5
export OUTLINE_MARGIN      = 1.08
# The outline of the RTL freeze (303 rows, a 409.05 x 81.81 um core) is kept,
# so that a later netlist keeps the footprint and the pins. Sized afresh, the
# netlist of release 1.3 took 304 rows and a 34,754 um2 die.
export OUTLINE_ROWS        = 303
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl

# SCAN FLOPS AND PINS
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL       = 16.2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl

# POWER GRID
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
