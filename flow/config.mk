# DESIGN
export DESIGN_NAME        = giraffa_rpu
export PLATFORM           = asap7
export VERILOG_FILES     ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE          ?= constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS AND THRESHOLD VOLTAGES
# The macros have one Liberty view, so both corners read it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = LVT SLVT
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk

# CLOCK TREE, ROUTING AND FINISH
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
