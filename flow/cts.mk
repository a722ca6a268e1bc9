# CLOCK TREE
# flow/cts_tree.tcl sets the tree up from the floorplan before
# clock_tree_synthesis runs, and flow/cts_repair.tcl finishes it.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_tree.tcl
export CTS_ROOT_BUFFER        = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_BUFFERS      = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_LEAF_BUFFER        = BUFx6f_ASAP7_75t_L
export CTS_MACRO_BUFFER       = BUFx12f_ASAP7_75t_L
export CTS_MACRO_LEAD         = 20
export CTS_LEAF_SINKS         = 24
export CTS_LEAF_DIAMETER      = 20
export CTS_BUFFER_DISTANCE    = 60
export CTS_WIRE_LAYER         = M5

# SCAN CHAINS BY CLOCK LEAF
# flow/scan_restitch.tcl stitches the chains again once the tree is built,
# leaf group by leaf group, and writes the new order here.
export SCAN_ORDER_FILE        = $(RESULTS_DIR)/4_scan_chains.txt
export SCAN_RESTITCH_COLUMN   = 20

# TIMING REPAIR ON THE BUILT TREE
export PORT_BUFFER            = BUFx2_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export FLOW_CONSTRAINTS       = $(abspath $(FLOW_DIR)/../constraints/flow.sdc)
# The margins cover the step from estimated to extracted parasitics. The
# hold margin is derived in doc/flow.rst (Hold repair margins) from make
# report-hold-drift: 99.9% of the register pins lose at most 13.4 ps.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15
