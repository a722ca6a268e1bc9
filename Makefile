SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# SOURCES
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
FLOW_SDC ?= constraints/func.sdc

# BUILD LOCATIONS
VARIANT    ?= base
FLOW_BUILD := $(CURDIR)/build/flow
STAMPS     := $(FLOW_BUILD)/stamps/$(VARIANT)
RESULTS    := $(FLOW_BUILD)/results/asap7/giraffa_rpu/$(VARIANT)
LOGS       := $(FLOW_BUILD)/logs/asap7/giraffa_rpu/$(VARIANT)
REPORTS    := $(FLOW_BUILD)/reports/asap7/giraffa_rpu/$(VARIANT)
NUM_CORES  ?= 4

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FLOW_SDC))
OPENROAD = openroad -exit -no_splash -no_init -threads $(NUM_CORES)

# STAGE KEYS
# A stage runs again when the content of its inputs changes, whatever the
# file dates say. Each key also covers the key of the stage before it.
key = $(firstword $(shell { cat $(1); echo '$(2)'; } | sha1sum))

SYNTH_KEY := $(call key,$(RTL_FILES) $(FLOW_SDC) flow/config.mk,$(RTL_FILES) $(DONT_USE_CELLS))
FLOORPLAN_KEY := $(call key,flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/layer_rc.tcl,$(SYNTH_KEY))
GPLACE_KEY := $(call key,flow/place.mk flow/scan_stitch.tcl flow/netlist_trace.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/place_repair.tcl,$(GPLACE_KEY))

.PHONY: help synth floorplan gplace place ci-flow check-flow check-floorplan \
  bad-database check-floorplan-bad check-flow-bad grid-drop picture ci ci-steps signoff-design signoff-early clean-flow

help:
	@echo "make synth | floorplan | place | ci-flow | grid-drop | picture | ci"

$(STAMPS):
	mkdir -p $@

# SYNTHESIS
synth: $(STAMPS)/synth-$(SYNTH_KEY)

$(STAMPS)/synth-$(SYNTH_KEY): | $(STAMPS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files found"; exit 1; }
	@test -f "$(FLOW_SDC)" || { echo "missing SDC $(FLOW_SDC)"; exit 1; }
	rm -f $(STAMPS)/synth-*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# FLOORPLAN, MACROS, PINS, TAPS AND GRID
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) do-floorplan
	touch $@

# GLOBAL PLACEMENT AND SCAN STITCHING
gplace: $(STAMPS)/gplace-$(GPLACE_KEY)

$(STAMPS)/gplace-$(GPLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/gplace-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# REPAIR, DETAILED PLACEMENT AND TIMING REPORT
place: $(STAMPS)/place-$(PLACE_KEY)
	$(MAKE) --no-print-directory check-flow STAGE_ODB=$(RESULTS)/3_place.odb STAGE_LEGAL=1
	$(MAKE) --no-print-directory check-floorplan STAGE_ODB=$(RESULTS)/3_place.odb

$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/gplace-$(GPLACE_KEY)
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# CHECKS
STAGE_ODB ?= $(RESULTS)/3_3_place_gp.odb
STAGE_LEGAL ?= 0

check-flow:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  FLOW_ODB=$(STAGE_ODB) FLOW_LEGAL=$(STAGE_LEGAL) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  FLOW_REPORT=$(REPORTS)/flow_checks.txt

check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(STAGE_ODB) FLOW_CONFIG=flow/config.mk \
	  SCAN_CHAIN_FILE=$(RESULTS)/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-flow: gplace
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-floorplan

# BAD CASES
# Each check must fail on a small bad database, with a completed run and not
# with a crash.
bad-database:
	mkdir -p $(FLOW_BUILD)/bad
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(FLOW_BUILD)/bad/build.log 2>&1

check-floorplan-bad: bad-database
	if FLOORPLAN_ODB=$(FLOW_BUILD)/bad/bad.odb PLACED_ODB=$(FLOW_BUILD)/bad/bad.odb \
	  FLOW_CONFIG=tests/cases/bad_floorplan.mk SCAN_CHAIN_FILE=$(FLOW_BUILD)/bad/chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	  cat $(FLOW_BUILD)/bad/check.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -E "^(PASS|FAIL)" $(FLOW_BUILD)/bad/check.log
	grep -q "^FLOORPLAN CHECK FAILED" $(FLOW_BUILD)/bad/check.log
	grep -q "^FAIL  core aspect ratio" $(FLOW_BUILD)/bad/check.log
	@echo "check_floorplan rejected the bad floorplan"

check-flow-bad: bad-database
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bad \
	  FLOW_ODB=$(FLOW_BUILD)/bad/bad.odb FLOW_LEGAL=0 FLOW_SDC=$(CURDIR)/tests/cases/bad_constraints.sdc \
	  FLOW_REPORT=$(FLOW_BUILD)/bad/flow_checks.txt > $(FLOW_BUILD)/bad/flow_checks.log 2>&1; then \
	  cat $(FLOW_BUILD)/bad/flow_checks.log; echo "check_flow passed a bad database"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/bad/flow_checks.log
	grep -q "SDC names match nothing" $(FLOW_BUILD)/bad/flow_checks.log
	grep -q "unconstrained endpoints" $(FLOW_BUILD)/bad/flow_checks.log
	grep -q "overlaps" $(FLOW_BUILD)/bad/flow_checks.log
	grep -q "supply pins are not connected" $(FLOW_BUILD)/bad/flow_checks.log
	@echo "check_flow rejected the bad database"

# CONTINUOUS INTEGRATION
CI_STEPS := signoff-design ci-flow signoff-early check-floorplan-bad check-flow-bad

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

signoff-design:
	signoff run signoff/giraffa_rpu.toml --only lock,design,bench,mutants

signoff-early:
	signoff run signoff/giraffa_rpu.toml --early $(RESULTS)/3_3_place_gp.odb

# GRID DROP ESTIMATE
grid-drop: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grid_drop.tcl RUN_LOG_NAME_STEM=grid_drop

# PICTURE
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x64.lef

picture: place
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DEF=$(RESULTS)/3_place.def $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py $(RESULTS)/3_place.def $(REPORTS)/giraffa_rpu_placed.png $(PICTURE_LEFS)

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_BUILD)/objects/asap7/giraffa_rpu/$(VARIANT) $(STAMPS)
