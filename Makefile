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

# PINNED THREAD COUNTS
# Global route, the repair after it and detailed route give a database that
# depends on the thread count: a clean build at 8 threads left the 14-thread
# build at 5_1_grt (the clock tree database was equal). The stages from global
# route on therefore run at 14 threads whatever NUM_CORES says, so that any
# build repeats the committed views.
ROUTE_THREADS := 14

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FLOW_SDC))
OPENROAD = openroad -exit -no_splash -no_init -threads $(NUM_CORES)
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_THREADS)

# STAGE KEYS
# A stage runs again when the content of its inputs changes, whatever the
# file dates say. Each key also covers the key of the stage before it.
key = $(firstword $(shell { cat $(1); echo '$(2)'; } | sha1sum))

SYNTH_KEY := $(call key,$(RTL_FILES) $(FLOW_SDC) flow/config.mk,$(RTL_FILES) $(DONT_USE_CELLS))

# The floorplan and every later stage follow the synthesized netlist, not the
# RTL, so an RTL edit that leaves the netlist as it was (a comment or an
# assertion) redoes synthesis alone. The netlist is only known after
# synthesis, so each stage target below synthesizes first and then makes its
# stage in a second make, which reads the keys afresh.
NETLIST_KEY := $(call key,$(wildcard $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc) flow/config.mk,$(DONT_USE_CELLS))
FLOORPLAN_KEY := $(call key,flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pins.tcl flow/taps.tcl flow/pdn.tcl flow/layer_rc.tcl,$(NETLIST_KEY))
GPLACE_KEY := $(call key,flow/place.mk flow/scan_stitch.tcl flow/netlist_trace.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/place_repair.tcl,$(GPLACE_KEY))

STAGES := floorplan gplace place cts grt route eco final

.PHONY: $(STAGES) $(addsuffix -stage,$(STAGES))

$(STAGES): synth
	@$(MAKE) --no-print-directory $@-stage

.PHONY: help synth ci-flow check-flow check-floorplan picture-routed \
  bad-database check-floorplan-bad check-flow-bad grid-drop picture ci ci-steps signoff-design signoff-early clean-flow

help:
	@echo "make synth | floorplan | place | cts | grt | route | eco | final | views | signoff | release | ci"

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
floorplan-stage: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) do-floorplan
	touch $@

# GLOBAL PLACEMENT AND SCAN STITCHING
gplace-stage: $(STAMPS)/gplace-$(GPLACE_KEY)

$(STAMPS)/gplace-$(GPLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/gplace-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# REPAIR, DETAILED PLACEMENT AND TIMING REPORT
place-stage: $(STAMPS)/place-$(PLACE_KEY)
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

# The chains are stitched at global placement (scan_chains.txt) and again,
# by clock leaf, once the tree is built (4_scan_chains.txt).
chain_file = $(RESULTS)/$(if $(filter 1_% 2_% 3_%,$(notdir $(1))),scan_chains.txt,4_scan_chains.txt)

FLOORPLAN_REF ?= $(RESULTS)/2_floorplan.odb

check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLAN_REF) PLACED_ODB=$(STAGE_ODB) FLOW_CONFIG=flow/config.mk \
	  SCAN_CHAIN_FILE=$(call chain_file,$(STAGE_ODB)) \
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
CI_STEPS := signoff-design check-saturation check-saturation-bad check-reset-sim check-reset-sim-bad \
  check-random-start check-random-start-bad check-clear-assert-bad check-regs-bad ci-flow signoff-early \
  check-floorplan-bad check-flow-bad

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

signoff-design: bench-sources
	signoff run signoff/giraffa_rpu.toml --only lock,design,bench,mutants,coverage

# BENCH SOURCES
# tb/ stays as the lock has it. The bench changes of releases 1.2 and 1.3 are
# bench/giraffa_rpu_tb.patch, applied to a copy that design.json names.
BENCH := build/bench/tb/giraffa_rpu_tb.sv

.PHONY: bench-sources

bench-sources:
	rm -rf build/bench
	mkdir -p build/bench/tb
	cp tb/giraffa_rpu_tb.sv build/bench/tb/
	patch -s -p1 -d build/bench < bench/giraffa_rpu_tb.patch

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

picture-routed: final
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_DEF=$(RESULTS)/6_final_picture.def $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py --routed $(RESULTS)/6_final_picture.def $(REPORTS)/giraffa_rpu_routed.png $(PICTURE_LEFS)

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_BUILD)/objects/asap7/giraffa_rpu/$(VARIANT) $(STAMPS)

# CLOCK TREE
CTS_KEY := $(call key,flow/cts.mk flow/cts_tree.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/netlist_trace.tcl constraints/flow.sdc,$(PLACE_KEY))

.PHONY: check-clocks check-clocks-bad

cts-stage: $(STAMPS)/cts-$(CTS_KEY)
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SPEF= CLOCK_WIRE_LAYER=M5

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-cts
	touch $@

# CLOCK REPORT
# Insertion delay and skew of each clock at slow, typical and fast. Port
# registers must lie within the larger of the two bars below of the mean.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_WIRE_LAYER ?=
CLOCK_PORT_SHARE ?= 0.05
CLOCK_PORT_FLOOR_PS ?= 30
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_LOG ?= clock_report

check-clocks:
	@status=0; \
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_LOG)_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_SDC=$(CURDIR)/constraints/func.sdc CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    CLOCK_PORT_SHARE=$(CLOCK_PORT_SHARE) CLOCK_PORT_FLOOR_PS=$(CLOCK_PORT_FLOOR_PS) \
	    CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_REPORT=$(REPORTS)/$(CLOCK_LOG)_$$corner.txt \
	    > /dev/null || status=1; \
	  grep -E "^(PASS|FAIL|CLOCK)|registers:|macro " $(REPORTS)/$(CLOCK_LOG)_$$corner.txt || status=1; \
	done; \
	exit $$status

# The report must fail on a 1 ps skew limit and on a database it can't read.
check-clocks-bad:
	if $(MAKE) --no-print-directory check-clocks CLOCK_PORT_SHARE=0 CLOCK_PORT_FLOOR_PS=1 \
	  CLOCK_LOG=clock_report_tight > $(LOGS)/clock_report_tight.log 2>&1; then \
	  cat $(LOGS)/clock_report_tight.log; echo "clock_report passed a 1 ps limit"; exit 1; \
	fi
	grep "^FAIL  clk port registers within 1.0 ps" $(REPORTS)/clock_report_tight_slow.txt
	if $(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(RESULTS)/missing.odb \
	  CLOCK_LOG=clock_report_missing > $(LOGS)/clock_report_missing.log 2>&1; then \
	  cat $(LOGS)/clock_report_missing.log; echo "clock_report passed a missing database"; exit 1; \
	fi
	grep "^FAIL  clock report did not complete" $(REPORTS)/clock_report_missing_slow.txt
	@echo "clock_report rejected both bad inputs"

# GLOBAL AND DETAILED ROUTE
ROUTE_FILES := flow/route.mk flow/route_margins.tcl flow/route_report.tcl
GRT_KEY := $(call key,$(ROUTE_FILES),grt $(CTS_KEY))
ROUTE_KEY := $(call key,$(ROUTE_FILES),route $(GRT_KEY))

grt-stage: $(STAMPS)/grt-$(GRT_KEY)

$(STAMPS)/grt-$(GRT_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(STAMPS)/grt-*
	$(ORFS_ROUTE) do-5_1_grt
	touch $@

route-stage: $(STAMPS)/route-$(ROUTE_KEY)

$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/grt-$(GRT_KEY)
	rm -f $(STAMPS)/route-*
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.sdc
	touch $@

# ECO ON THE ROUTED DATABASE
# flow/eco.tcl chooses threshold-voltage swaps for slew, setup and hold on
# extracted parasitics, and flow/eco_apply.tcl makes them on a fresh copy of
# 5_route_pre_eco.odb, which the route stage leaves, and writes 5_route.odb
# for the final stage. No wire moves.
ECO_SETTINGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5
ECO_KEY := $(call key,flow/eco_load.tcl flow/eco.tcl flow/eco_apply.tcl,eco $(ECO_SETTINGS) $(ROUTE_KEY))

eco-stage: $(STAMPS)/eco-$(ECO_KEY)

$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	rm -f $(STAMPS)/eco-*
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS)
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	touch $@

# FINAL DATABASE, REPORT AND GDS
FINAL_KEY := $(call key,flow/final.mk flow/final_report.tcl,$(ECO_KEY))

final-stage: $(STAMPS)/final-$(FINAL_KEY)

$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/eco-$(ECO_KEY)
	rm -f $(STAMPS)/final-*
	$(ORFS_ROUTE) do-finish
	$(ORFS_ROUTE) do-gds
	touch $@

# HAND-OFF VIEWS
# views-only writes the views from the final database without remaking it,
# then reads each one back in the tool that consumes it.
VIEWS := $(CURDIR)/build/views
VIEWS_BAD = $(VIEWS)-bad
PYTHON_EXE ?= python3
VIEWS_RUN = $(ORFS_ROUTE) run VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) LOG_DIR=$(VIEWS)/logs

.PHONY: views views-only views-check views-check-bad views-commit

views: final
	@$(MAKE) --no-print-directory views-only

views-only:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	@step() { \
	  stem=$$1; shift; \
	  echo "$$stem"; \
	  $(VIEWS_RUN) RUN_LOG_NAME_STEM=$$stem "$$@" > /dev/null 2>&1 || { \
	    grep -E "ERROR|Error" $(VIEWS)/logs/$$stem.log; echo "$$stem failed, see $(VIEWS)/logs/$$stem.log"; exit 1; }; \
	}; \
	step views_abstract RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl; \
	step views_scan RUN_SCRIPT=$(CURDIR)/flow/views_scan.tcl; \
	for corner in slow typical fast; do \
	  step views_timing_$$corner RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(CURDIR)/constraints/func.sdc; \
	done; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    step views_sdc_$${mode}_$$corner RUN_SCRIPT=$(CURDIR)/flow/views_constraints.tcl VIEWS_MODE=$$mode \
	      VIEWS_CORNER=$$corner VIEWS_SDC=$(CURDIR)/constraints/$$mode.sdc; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/giraffa_rpu.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/giraffa_rpu.v
	ls -l $(VIEWS)
	$(MAKE) --no-print-directory views-check

# READ-BACK CHECKS
# OpenROAD reads the LEF, Liberty and SPEF views with the final database,
# each SDC on the netlist, and times each SDC on the final database at its
# own corner. yosys reads the netlist and the chain file, KLayout the GDS.
# All of them run even when one fails.
VIEWS_SDC_STEPS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(1)-$(mode)-$(corner)))

views-check:
	@mkdir -p $(VIEWS)/logs; \
	status=0; \
	for step in database $(call VIEWS_SDC_STEPS,constraints) $(call VIEWS_SDC_STEPS,timing); do \
	  log=$(VIEWS)/logs/views_check_$$step.log; \
	  case=$${step#*-}; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=views_check_$$step \
	    VIEWS_CHECK_STEP=$${step%%-*} VIEWS_MODE=$${case%-*} VIEWS_CORNER=$${case#*-} > /dev/null 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)  " $$log; \
	  if ! grep -q "^VIEWS CHECK" $$log; then echo "FAIL  $$step check did not complete, see $$log"; status=1; fi; \
	done; \
	python3 flow/views_check_netlist.py $(VIEWS) 2>&1 | grep -v "^VIEWS CHECK" || status=1; \
	$(PYTHON_EXE) flow/views_check_gds.py $(VIEWS) 2>&1 | grep -v "^VIEWS CHECK" || status=1; \
	if [ $$status -eq 0 ]; then verdict="VIEWS CHECK PASS"; else verdict="VIEWS CHECK FAIL"; fi; \
	echo "$$verdict: $(VIEWS)" | tee $(VIEWS)/logs/views_check.txt; \
	exit $$status

# Every bad view must fail its own check, and the good ones among them pass.
views-check-bad:
	rm -rf $(VIEWS_BAD)
	$(PYTHON_EXE) flow/views_bad.py $(VIEWS) $(VIEWS_BAD)
	if $(MAKE) --no-print-directory views-check VIEWS=$(VIEWS_BAD) > $(VIEWS_BAD)/check.log 2>&1; then \
	  cat $(VIEWS_BAD)/check.log; echo "views-check passed the bad views"; exit 1; \
	fi
	grep -E "^(PASS|FAIL|VIEWS CHECK)" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu.lef  *missing or empty" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu_typical.lib  *does not read" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  Liberty corners " $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu_slow.spef  *missing or empty" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu_typical.spef " $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu_func_slow.sdc .*s_axis_tuser" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  Arrivals shift slow and fast  *[0-9]* of [0-9]* port delays are equal" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  Port timing func fast .* hold -" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu.v  *modules spare_cells.* cells, the database has" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu_scan_chains.txt  *chain 5 lists 731 cells" $(VIEWS_BAD)/check.log
	grep -q "^FAIL  giraffa_rpu.gds  *top cells giraffa_rpu_spare" $(VIEWS_BAD)/check.log
	grep -q "^PASS  giraffa_rpu_slow.lib " $(VIEWS_BAD)/check.log
	grep -q "^PASS  giraffa_rpu_fast.spef " $(VIEWS_BAD)/check.log
	grep -q "^PASS  giraffa_rpu_shift_fast.sdc " $(VIEWS_BAD)/check.log
	grep -q "^PASS  Port timing shift fast " $(VIEWS_BAD)/check.log
	grep -q "^VIEWS CHECK FAIL" $(VIEWS_BAD)/check.log
	@echo "views-check rejected every bad view"

# COMMITTED VIEWS
# The LEF abstract and the Liberty models are committed and held equal to the
# built ones at sign-off. Copy them after a full run. Earlier releases' views
# stand in views/release_1.1 and views/release_1.2.
VIEWS_COMMITTED ?= views

views-commit:
	grep -q "^VIEWS CHECK PASS" $(VIEWS)/logs/views_check.txt
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS)/giraffa_rpu.lef $(VIEWS_COMMITTED)/giraffa_rpu.lef
	for corner in slow typical fast; do \
	  cp $(VIEWS)/giraffa_rpu_$$corner.lib $(VIEWS_COMMITTED)/giraffa_rpu_$$corner.lib || exit 1; \
	done

# SIGN-OFF
# Every stage is rebuilt as its inputs require. Then the sign-off command and
# the project's own checks run, with the bad views and the slack of each clock
# group on the run's parasitics. All of them run even when one fails.
SIGNOFF_OUT := build/signoff/full
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

.PHONY: signoff

signoff: views bench-sources
	@status=0; \
	signoff run signoff/giraffa_rpu.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan STAGE_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	for target in check-reset-sim check-scan-sim check-saturation check-saturation-bad check-clear-assert-bad \
	  check-regs-bad views-check-bad report-clock-groups; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL  make $$target"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "SIGN-OFF RUN FAILED"; fi; \
	exit $$status

# RELEASE
# The same run under the release bars: nothing may stand open, and the faults
# in the project's own checks are planted. A release compares its figures with
# runs/signoff.csv, so that file comes from an earlier run with --record.
.PHONY: release

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_OUT=build/signoff/release SIGNOFF_ARGS=--release

# FOUR-STATE RESET SIMULATION
DFT_BUILD := $(CURDIR)/build/dft
RESET_SIM_BAD := $(DFT_BUILD)/reset_bad

.PHONY: check-reset-sim check-reset-sim-bad check-scan-sim check-scan-sim-bad

check-reset-sim:
	mkdir -p $(DFT_BUILD)
	scripts/reset_sim/run.sh $(DFT_BUILD)/reset $(RTL_FILES) 2>&1 | tee $(DFT_BUILD)/reset.log

# The packer's output valid without its reset must leave m_axis_tvalid unknown.
check-reset-sim-bad:
	rm -rf $(RESET_SIM_BAD)
	mkdir -p $(RESET_SIM_BAD)/src
	cp --parents $(RTL_FILES) $(RESET_SIM_BAD)/src
	patch -s -p1 -d $(RESET_SIM_BAD)/src < tests/cases/reset_sim_valid_without_reset.patch
	if scripts/reset_sim/run.sh $(RESET_SIM_BAD)/sim $(addprefix $(RESET_SIM_BAD)/src/,$(RTL_FILES)) \
	  > $(RESET_SIM_BAD)/check.log 2>&1; then \
	  cat $(RESET_SIM_BAD)/check.log; echo "the reset simulation passed a valid without reset"; exit 1; \
	fi
	grep -E "^(UNKNOWN|RESET SIM)" $(RESET_SIM_BAD)/check.log
	grep -q "^UNKNOWN m_axis_tvalid" $(RESET_SIM_BAD)/check.log
	grep -q "^RESET SIM FAIL: [0-9]* of [0-9]* samples" $(RESET_SIM_BAD)/check.log
	@echo "the reset simulation rejected the valid without reset"

# RANDOM-START SIMULATION
# The bench on the RTL from random flop and memory values, assertions on,
# for every test that sign-off runs. The sign-off bench may not reach inside
# the design, so the two crossing assertions of the register module are bound
# in here (tests/cases/regs_crossing_check.sv).
RANDOM_START_SEEDS ?= 5 6 7
RANDOM_START_TESTS ?= $(shell python3 -c 'import json; print(" ".join(t for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=") for t in a[6:].split(",")))')
CROSSING_CHECK := tests/cases/regs_crossing_check.sv

.PHONY: check-random-start check-random-start-bad check-clear-assert-bad check-regs-bad

check-random-start: bench-sources
	mkdir -p $(DFT_BUILD)
	RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" RANDOM_START_TESTS="$(RANDOM_START_TESTS)" \
	  RANDOM_START_BENCH=$(CURDIR)/$(BENCH) scripts/random_start/run.sh $(DFT_BUILD)/random_start \
	  $(RTL_FILES) $(CROSSING_CHECK) 2>&1 | tee $(DFT_BUILD)/random_start.log

# A header beat withdrawn after its waiting cycle, some cycles after reset,
# must fire the decoder's protocol assertion, and the same stimulus without
# the withdrawal must not.
ASSERT_BAD := $(DFT_BUILD)/withdrawn_beat

check-random-start-bad:
	rm -rf $(ASSERT_BAD)
	mkdir -p $(ASSERT_BAD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module decoder_withdrawn_beat --Mdir $(ASSERT_BAD)/obj -o harness rtl/rpu_pkg.sv \
	  rtl/rpu_stream_decoder.sv tests/cases/decoder_withdrawn_beat.sv > $(ASSERT_BAD)/build.log 2>&1
	$(ASSERT_BAD)/obj/harness > $(ASSERT_BAD)/held.log 2>&1
	grep -q "^STIMULUS DONE" $(ASSERT_BAD)/held.log
	if $(ASSERT_BAD)/obj/harness +withdraw > $(ASSERT_BAD)/withdrawn.log 2>&1; then \
	  cat $(ASSERT_BAD)/withdrawn.log; echo "the decoder took a withdrawn beat without an assertion"; exit 1; \
	fi
	grep "Assertion failed" $(ASSERT_BAD)/withdrawn.log
	grep -q "decoder: a waiting beat was withdrawn before its handshake" $(ASSERT_BAD)/withdrawn.log
	@echo "the decoder's assertion fired on the withdrawn beat"

# The clear bit's assertion must fire when the bit follows the queued clear
# while a request is in flight.
CLEAR_BAD := $(DFT_BUILD)/clear_moves

check-clear-assert-bad: bench-sources
	rm -rf $(CLEAR_BAD)
	mkdir -p $(CLEAR_BAD)/src
	cp --parents $(RTL_FILES) $(CLEAR_BAD)/src
	patch -s -p1 -d $(CLEAR_BAD)/src < tests/cases/clear_moves.patch
	if RANDOM_START_SEEDS=1 RANDOM_START_TESTS=snapclr RANDOM_START_BENCH=$(CURDIR)/$(BENCH) \
	  scripts/random_start/run.sh $(CLEAR_BAD)/sim $(addprefix $(CLEAR_BAD)/src/,$(RTL_FILES)) > $(CLEAR_BAD)/check.log 2>&1; then \
	  cat $(CLEAR_BAD)/check.log; echo "the bench passed a clear bit that moves in flight"; exit 1; \
	fi
	grep -q "the snapshot clear bit moved while a request is in flight" $(CLEAR_BAD)/sim/snapclr_seed1.log
	@echo "the clear bit's assertion fired on the moving bit"

# The release 1.2 register module shows busy and pending beside
# compute_reset, loses a START whose request had risen when hresetn cuts it,
# and changes its start command and status word under a cut request.
REGS_BAD := $(DFT_BUILD)/regs_release_1_2

check-regs-bad: bench-sources
	rm -rf $(REGS_BAD)
	mkdir -p $(REGS_BAD)/src
	cp --parents $(RTL_FILES) $(REGS_BAD)/src
	patch -s -p1 -d $(REGS_BAD)/src < tests/cases/regs_release_1_2.patch
	if RANDOM_START_SEEDS=1 RANDOM_START_TESTS="status_reset start_cut word_cut" RANDOM_START_BENCH=$(CURDIR)/$(BENCH) \
	  scripts/random_start/run.sh $(REGS_BAD)/sim $(addprefix $(REGS_BAD)/src/,$(RTL_FILES)) $(CROSSING_CHECK) \
	  > $(REGS_BAD)/check.log 2>&1; then \
	  cat $(REGS_BAD)/check.log; echo "the bench passed the release 1.2 register module"; exit 1; \
	fi
	grep -m1 "reads 00000087 in compute reset" $(REGS_BAD)/sim/status_reset_seed1.log
	grep -m1 "0 of 42 beats left" $(REGS_BAD)/sim/start_cut_seed1.log
	grep -m1 "registers: start command moved" $(REGS_BAD)/sim/start_cut_seed1.log
	grep -m1 "registers: status word .* taken, .* offered" $(REGS_BAD)/sim/word_cut_seed1.log
	@echo "the bench rejected the release 1.2 register module"

# SATURATION HARNESS
# No bench run reaches 2^32 records, so a harness of the register module
# loads its counters next to the limit.
SATURATION := $(DFT_BUILD)/saturation

.PHONY: check-saturation check-saturation-bad

check-saturation:
	rm -rf $(SATURATION)
	mkdir -p $(SATURATION)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module saturation_harness --Mdir $(SATURATION) -o harness \
	  rtl/rpu_sync.sv rtl/rpu_ahb_regs.sv tests/cases/saturation_harness.sv \
	  > $(SATURATION)/build.log 2>&1 || { tail -20 $(SATURATION)/build.log; exit 1; }
	$(SATURATION)/harness 2>&1 | tee $(SATURATION)/run.log
	grep -q "^SATURATION PASS" $(SATURATION)/run.log

# A module whose SNAPCLR never clears the counters must fail.
check-saturation-bad:
	rm -rf $(SATURATION)-bad
	mkdir -p $(SATURATION)-bad/src
	cp --parents rtl/rpu_sync.sv rtl/rpu_ahb_regs.sv $(SATURATION)-bad/src
	patch -s -p1 -d $(SATURATION)-bad/src < tests/cases/saturation_without_clear.patch
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module saturation_harness --Mdir $(SATURATION)-bad -o harness \
	  $(SATURATION)-bad/src/rtl/rpu_sync.sv $(SATURATION)-bad/src/rtl/rpu_ahb_regs.sv \
	  tests/cases/saturation_harness.sv > $(SATURATION)-bad/build.log 2>&1
	if $(SATURATION)-bad/harness > $(SATURATION)-bad/run.log 2>&1; then \
	  cat $(SATURATION)-bad/run.log; echo "the harness passed a module without the clear"; exit 1; \
	fi
	grep "^SATURATION FAIL" $(SATURATION)-bad/run.log
	@echo "the saturation harness rejected the module without the clear"

# SCAN SHIFT SIMULATION
SCAN_SIM_STAGE ?= 6_final
SCAN_SIM_WORK = $(DFT_BUILD)/scan/$(VARIANT)-$(SCAN_SIM_STAGE)

check-scan-sim:
	mkdir -p $(DFT_BUILD)/scan
	scripts/scan_sim/run.sh $(RESULTS)/$(SCAN_SIM_STAGE).odb $(call chain_file,$(SCAN_SIM_STAGE)) $(SCAN_SIM_WORK) \
	  2>&1 | tee $(SCAN_SIM_WORK).log

# One broken link in chain 5 must fail that chain alone.
check-scan-sim-bad:
	mkdir -p $(DFT_BUILD)/scan
	if SCAN_SIM_EDIT=$(CURDIR)/tests/cases/scan_sim_broken_link.tcl scripts/scan_sim/run.sh \
	  $(RESULTS)/$(SCAN_SIM_STAGE).odb $(call chain_file,$(SCAN_SIM_STAGE)) $(SCAN_SIM_WORK)-bad \
	  > $(SCAN_SIM_WORK)-bad.log 2>&1; then \
	  cat $(SCAN_SIM_WORK)-bad.log; echo "the scan simulation passed a broken chain"; exit 1; \
	fi
	grep -E "^(edit:|TRACE|FAIL|SCAN SIM)" $(SCAN_SIM_WORK)-bad.log
	grep -q "^FAIL  chain  5 " $(SCAN_SIM_WORK)-bad.log
	grep -q "^SCAN SIM FAIL: 1 of " $(SCAN_SIM_WORK)-bad.log
	@echo "the scan simulation rejected the broken chain"

# CLOCK GROUP REPORT
# Worst setup and hold slack of each clock group in func and shift, at SS
# and FF, on the parasitics that the sign-off run extracted.
CLOCK_GROUP_ODB ?= $(RESULTS)/6_final.odb
CLOCK_GROUP_SPEF_SS ?= $(CURDIR)/$(SIGNOFF_OUT)/parasitics/SS.spef
CLOCK_GROUP_SPEF_FF ?= $(CURDIR)/$(SIGNOFF_OUT)/parasitics/FF.spef
CLOCK_GROUP_OUT ?= $(REPORTS)/clock_groups.txt
CLOCK_GROUP_BAD = $(basename $(abspath $(CLOCK_GROUP_OUT)))_bad

.PHONY: report-clock-groups report-clock-groups-bad

report-clock-groups:
	@mkdir -p $(dir $(abspath $(CLOCK_GROUP_OUT)))
	@rm -f $(CLOCK_GROUP_OUT)
	@status=0; \
	for corner in SS FF; do \
	  spef=$(abspath $(CLOCK_GROUP_SPEF_SS)); \
	  if [ $$corner = FF ]; then spef=$(abspath $(CLOCK_GROUP_SPEF_FF)); fi; \
	  for mode in func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=$(notdir $(basename $(CLOCK_GROUP_OUT)))_$${mode}_$$corner \
	      LOG_DIR=$(dir $(abspath $(CLOCK_GROUP_OUT))) CLOCK_GROUP_MODE=$$mode CLOCK_GROUP_CORNER=$$corner \
	      CLOCK_GROUP_ODB=$(abspath $(CLOCK_GROUP_ODB)) CLOCK_GROUP_SPEF=$$spef \
	      CLOCK_GROUP_SDC=$(CURDIR)/constraints/$$mode.sdc CLOCK_GROUP_OUT=$(abspath $(CLOCK_GROUP_OUT)) \
	      2>&1 | grep -E "^(FAIL |$$mode )" || { \
	      status=1; echo "FAIL  $$mode $$corner: the session ended with an error" | tee -a $(CLOCK_GROUP_OUT); }; \
	  done; \
	done; \
	exit $$status

# A missing SPEF at SS and a SPEF cut after its first 1000 nets at FF must
# both fail.
report-clock-groups-bad:
	mkdir -p $(dir $(CLOCK_GROUP_BAD))
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(CLOCK_GROUP_SPEF_FF) > $(CLOCK_GROUP_BAD).spef
	if $(MAKE) --no-print-directory report-clock-groups CLOCK_GROUP_OUT=$(CLOCK_GROUP_BAD).txt \
	  CLOCK_GROUP_SPEF_SS=$(CLOCK_GROUP_BAD)_missing.spef CLOCK_GROUP_SPEF_FF=$(CLOCK_GROUP_BAD).spef \
	  > $(CLOCK_GROUP_BAD).log 2>&1; then \
	  cat $(CLOCK_GROUP_BAD).log; echo "the clock group report passed bad parasitics"; exit 1; \
	fi
	grep "^FAIL" $(CLOCK_GROUP_BAD).txt
	grep -q "^FAIL  func SS: missing file .*_bad_missing.spef" $(CLOCK_GROUP_BAD).txt
	grep -q "^FAIL  func FF: .* annotates [0-9]* of [0-9]* routed nets" $(CLOCK_GROUP_BAD).txt
	rm -f $(CLOCK_GROUP_BAD).spef
	@echo "the clock group report rejected both bad SPEFs"

# HOLD BUFFER CENSUS
# Hold buffers by what they serve, scan links across leaf clock buffers,
# placed cells and area of one database, and the hold buffers' power from a
# sign-off run's table. Fails above CENSUS_MAX_HOLD hold buffers.
CENSUS_ODB ?= $(RESULTS)/6_final.odb
CENSUS_POWER ?= $(CURDIR)/$(SIGNOFF_OUT)/power/instances.tsv
CENSUS_MAX_HOLD ?= 2000
CENSUS_REPORT ?= $(REPORTS)/hold_census.txt

.PHONY: report-hold-census report-hold-census-bad

report-hold-census:
	@mkdir -p $(dir $(abspath $(CENSUS_REPORT)))
	CENSUS_ODB=$(abspath $(CENSUS_ODB)) CENSUS_POWER=$(CENSUS_POWER) CENSUS_MAX_HOLD=$(CENSUS_MAX_HOLD) \
	  CENSUS_REPORT=$(abspath $(CENSUS_REPORT)) openroad -exit -no_splash -no_init -threads 1 scripts/hold_census.tcl

# HOLD SLACK DRIFT
# The hold slack of every endpoint at the fast corner, on the flow's
# placement estimate and on the sign-off run's extraction of the same final
# database; scripts/hold_drift/compare.py sets the two side by side. The
# hold repair margins in flow/cts.mk are derived from it (doc/flow.rst).
DRIFT_ODB ?= $(RESULTS)/6_final.odb
DRIFT_SPEF ?= $(CURDIR)/$(SIGNOFF_OUT)/parasitics/FF.spef
DRIFT_DIR ?= $(REPORTS)/hold_drift

.PHONY: report-hold-drift

report-hold-drift:
	mkdir -p $(DRIFT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_drift/slacks.tcl RUN_LOG_NAME_STEM=hold_drift_estimate \
	  DRIFT_ODB=$(abspath $(DRIFT_ODB)) DRIFT_SPEF= DRIFT_SDC=$(CURDIR)/constraints/flow.sdc \
	  DRIFT_OUT=$(DRIFT_DIR)/estimate.tsv > $(DRIFT_DIR)/estimate.log 2>&1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_drift/slacks.tcl RUN_LOG_NAME_STEM=hold_drift_extracted \
	  DRIFT_ODB=$(abspath $(DRIFT_ODB)) DRIFT_SPEF=$(abspath $(DRIFT_SPEF)) DRIFT_SDC=$(CURDIR)/constraints/flow.sdc \
	  DRIFT_OUT=$(DRIFT_DIR)/extracted.tsv > $(DRIFT_DIR)/extracted.log 2>&1
	python3 scripts/hold_drift/compare.py $(DRIFT_DIR)/estimate.tsv $(DRIFT_DIR)/extracted.tsv | tee $(DRIFT_DIR)/drift.txt

# The census must fail under a limit of 10 hold buffers and on a database it
# can't read.
report-hold-census-bad:
	@mkdir -p $(dir $(abspath $(CENSUS_REPORT)))
	if $(MAKE) --no-print-directory report-hold-census CENSUS_MAX_HOLD=10 CENSUS_POWER= \
	  CENSUS_REPORT=$(basename $(abspath $(CENSUS_REPORT)))_tight.txt > /dev/null 2>&1; then \
	  echo "the census passed a limit of 10 hold buffers"; exit 1; \
	fi
	grep "^FAIL  hold buffers [0-9]* (at most 10)" $(basename $(abspath $(CENSUS_REPORT)))_tight.txt
	if $(MAKE) --no-print-directory report-hold-census CENSUS_ODB=$(RESULTS)/missing.odb CENSUS_POWER= \
	  CENSUS_REPORT=$(basename $(abspath $(CENSUS_REPORT)))_missing.txt > /dev/null 2>&1; then \
	  echo "the census passed a missing database"; exit 1; \
	fi
	grep "^FAIL  census did not complete" $(basename $(abspath $(CENSUS_REPORT)))_missing.txt
	@echo "the census rejected both bad inputs"

