# RELEASE 1.2: FUNCTIONAL ECO ON THE RELEASE 1.1 DATABASE
# The patches in eco/ are applied to copies of rtl/ and tb/ under build/eco1,
# the patched RTL is synthesized with the frozen settings, and its changed
# cones are copied into the final database of the base flow, which stays as
# make builds it. Each stage runs again when its inputs' content changes.
ECO_VARIANT  := eco1
ECO_BUILD    := $(CURDIR)/build/eco1
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_RESULTS  := $(FLOW_BUILD)/results/asap7/giraffa_rpu/$(ECO_VARIANT)
ECO_LOGS     := $(FLOW_BUILD)/logs/asap7/giraffa_rpu/$(ECO_VARIANT)
ECO_REPORTS  := $(FLOW_BUILD)/reports/asap7/giraffa_rpu/$(ECO_VARIANT)
ECO_STAMPS   := $(FLOW_BUILD)/stamps/$(ECO_VARIANT)
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_MODULE   ?= rpu_ahb_regs
ECO_INSTANCE ?= u_ahb_regs

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(ECO_RTL)" SDC_FILE=$(abspath $(FLOW_SDC))
# The edit, route and final stages run at the pinned ECO_THREADS (Makefile).
ECO_ORFS_ROUTE = $(ECO_ORFS) NUM_CORES=$(ECO_THREADS)

.PHONY: eco-sources eco-synth eco-cones eco1

# PATCHED SOURCES
# rtl/ and tb/ stay as the lock and release 1.1 have them.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(RTL_FILES) tb/giraffa_rpu_tb.sv $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH_KEY = $(call key,$(ECO_PATCHES) $(RTL_FILES) $(FLOW_SDC) flow/config.mk,eco $(RTL_FILES) $(DONT_USE_CELLS))

eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)

$(ECO_STAMPS)/synth-%:
	mkdir -p $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/synth-*
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# CHANGED ENDPOINTS AND THEIR CONES
# yosys compares the frozen and the patched module register by register,
# with only ports and register outputs named, and lists what it cannot
# prove equal. eco/cones.py walks the cones of those endpoints in the
# patched netlist.
ECO_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x64.lef
eco-cones: eco-synth
	mkdir -p $(ECO_BUILD)
	yosys -q -l $(ECO_BUILD)/changed.log -s eco/compare.ys > /dev/null
	python3 eco/cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --changed $(ECO_BUILD)/changed.log --instance $(ECO_INSTANCE) --lef $(ECO_LEFS) \
	  --tcl $(ECO_BUILD)/edits.tcl --report $(ECO_BUILD)/cones.txt

# EDIT, PLACEMENT, REPAIR AND ROUTE
# The stage keys of the edit list and of the base flow's final database are
# known only after synthesis and eco-cones, so a second make reads them.
# The name differs from the base flow's ECO_SETTINGS: this file is included in
# the Makefile, and a second ECO_SETTINGS replaced the base stage's hold margin
# of 5 ps with 15 ps in its recipe while its stage key kept 5.
ECO1_SETTINGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=15
ECO_EDIT_KEY = $(call key,$(wildcard $(ECO_BUILD)/edits.tcl) eco/eco.tcl eco/edit.tcl flow/netlist_trace.tcl,$(ECO1_SETTINGS) $(FINAL_KEY))
ECO_ROUTE_KEY = $(call key,eco/route.tcl,$(ECO_EDIT_KEY))
ECO_FINAL_KEY = $(call key,flow/final.mk flow/final_report.tcl,$(ECO_ROUTE_KEY))

.PHONY: eco-final-stage

eco1: final eco-cones
	@$(MAKE) --no-print-directory eco-final-stage

$(ECO_STAMPS)/edit-$(ECO_EDIT_KEY):
	rm -f $(ECO_STAMPS)/edit-* $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco $(ECO1_SETTINGS) \
	  ECO_DIR=$(CURDIR)/eco ECO_EDITS=$(ECO_BUILD)/edits.tcl ECO_START_CHAINS=$(RESULTS)/4_scan_chains.txt \
	  ECO_CHAINS=$(ECO_RESULTS)/4_scan_chains.txt ECO_CHANGES=$(ECO_BUILD)/changes.txt
	touch $@

$(ECO_STAMPS)/route-$(ECO_ROUTE_KEY): $(ECO_STAMPS)/edit-$(ECO_EDIT_KEY)
	rm -f $(ECO_STAMPS)/route-* $(ECO_STAMPS)/final-*
	$(ECO_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_eco_route
	touch $@

eco-final-stage: $(ECO_STAMPS)/final-$(ECO_FINAL_KEY)

$(ECO_STAMPS)/final-$(ECO_FINAL_KEY): $(ECO_STAMPS)/route-$(ECO_ROUTE_KEY)
	rm -f $(ECO_STAMPS)/final-*
	$(ECO_ORFS_ROUTE) do-finish
	$(ECO_ORFS_ROUTE) do-gds
	touch $@

# FROZEN TABLE
# The names that the ECO level's [frozen] table excepts, from the change
# list of the last ECO run. The table is committed.
eco-frozen:
	python3 eco/frozen.py $(ECO_BUILD)/changes.txt signoff/giraffa_rpu_eco1_frozen.toml

# CHECKS OF THE ECO LEVEL
ECO_VIEWS := $(CURDIR)/build/views_eco1
BASE_RESULTS := $(FLOW_BUILD)/results/asap7/giraffa_rpu/base

.PHONY: views-eco1 views-commit-eco1 check-floorplan-eco1 check-reset-sim-eco1 check-random-start-eco1 \
  check-saturation check-saturation-bad check-clear-assert-bad

views-eco1: eco1
	@$(MAKE) --no-print-directory views-only VARIANT=$(ECO_VARIANT) VIEWS=$(ECO_VIEWS)

views-commit-eco1:
	$(MAKE) --no-print-directory views-commit VIEWS=$(ECO_VIEWS) VIEWS_COMMITTED=views

check-floorplan-eco1:
	$(MAKE) --no-print-directory check-floorplan VARIANT=$(ECO_VARIANT) FLOORPLAN_REF=$(BASE_RESULTS)/2_floorplan.odb \
	  STAGE_ODB=$(ECO_RESULTS)/6_final.odb

check-reset-sim-eco1: eco-sources
	mkdir -p $(DFT_BUILD)
	RESET_SIM_PLUSARGS=+id=52505532 scripts/reset_sim/run.sh $(DFT_BUILD)/reset_eco1 $(ECO_RTL) 2>&1 \
	  | tee $(DFT_BUILD)/reset_eco1.log

check-random-start-eco1: eco-sources
	mkdir -p $(DFT_BUILD)
	RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" RANDOM_START_TESTS=snapclr \
	  RANDOM_START_BENCH=$(ECO_SOURCES)/tb/giraffa_rpu_tb.sv scripts/random_start/run.sh \
	  $(DFT_BUILD)/random_start_eco1 $(ECO_RTL) 2>&1 | tee $(DFT_BUILD)/random_start_eco1.log

# The clear bit's assertion must fire when the bit follows the queued clear
# while a request is in flight.
CLEAR_BAD := $(ECO_BUILD)/clear_moves

check-clear-assert-bad: eco-sources
	rm -rf $(CLEAR_BAD)
	mkdir -p $(CLEAR_BAD)/src
	cp -r $(ECO_SOURCES)/rtl $(CLEAR_BAD)/src/
	patch -s -p1 -d $(CLEAR_BAD)/src < tests/cases/eco_clear_moves.patch
	if RANDOM_START_SEEDS=1 RANDOM_START_TESTS=snapclr RANDOM_START_BENCH=$(ECO_SOURCES)/tb/giraffa_rpu_tb.sv \
	  scripts/random_start/run.sh $(CLEAR_BAD)/sim $(addprefix $(CLEAR_BAD)/src/,$(RTL_FILES)) > $(CLEAR_BAD)/check.log 2>&1; then \
	  cat $(CLEAR_BAD)/check.log; echo "the bench passed a clear bit that moves in flight"; exit 1; \
	fi
	grep -q "the snapshot clear bit moved while a request is in flight" $(CLEAR_BAD)/sim/snapclr_seed1.log
	@echo "the clear bit's assertion fired on the moving bit"

# SATURATION HARNESS
# No bench run reaches 2^32 records, so a harness of the register module
# loads its counters next to the limit.
SATURATION := $(ECO_BUILD)/saturation

$(ECO_SOURCES)/rtl/rpu_ahb_regs.sv:
	@$(MAKE) --no-print-directory eco-sources

check-saturation: $(ECO_SOURCES)/rtl/rpu_ahb_regs.sv
	rm -rf $(SATURATION)
	mkdir -p $(SATURATION)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module eco_saturation_harness --Mdir $(SATURATION) -o harness \
	  $(ECO_SOURCES)/rtl/rpu_sync.sv $(ECO_SOURCES)/rtl/rpu_ahb_regs.sv tests/cases/eco_saturation_harness.sv \
	  > $(SATURATION)/build.log 2>&1 || { tail -20 $(SATURATION)/build.log; exit 1; }
	$(SATURATION)/harness 2>&1 | tee $(SATURATION)/run.log
	grep -q "^SATURATION PASS" $(SATURATION)/run.log

# The release 1.1 module has no SNAPCLR and must fail.
check-saturation-bad:
	rm -rf $(SATURATION)-bad
	mkdir -p $(SATURATION)-bad
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module eco_saturation_harness --Mdir $(SATURATION)-bad -o harness \
	  rtl/rpu_sync.sv rtl/rpu_ahb_regs.sv tests/cases/eco_saturation_harness.sv > $(SATURATION)-bad/build.log 2>&1
	if $(SATURATION)-bad/harness > $(SATURATION)-bad/run.log 2>&1; then \
	  cat $(SATURATION)-bad/run.log; echo "the harness passed the release 1.1 module"; exit 1; \
	fi
	grep "^SATURATION FAIL" $(SATURATION)-bad/run.log
	@echo "the saturation harness rejected the release 1.1 module"

# CHANGED PATHS
# Setup at SS and hold at FF of the ECO's endpoints against the whole block,
# on the parasitics of the ECO level's sign-off run.
ECO_PATHS := $(ECO_REPORTS)/eco_paths.txt

report-eco-paths:
	rm -f $(ECO_PATHS)
	for corner in SS FF; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/paths.tcl RUN_LOG_NAME_STEM=eco_paths_$$corner PATHS_CORNER=$$corner \
	    PATHS_ODB=$(ECO_RESULTS)/6_final.odb PATHS_SPEF=$(CURDIR)/$(SIGNOFF_OUT_ECO)/parasitics/$$corner.spef \
	    PATHS_SDC=$(CURDIR)/constraints/func.sdc PATHS_EDITS=$(ECO_BUILD)/edits.tcl PATHS_OUT=$(ECO_PATHS) \
	    > /dev/null || exit 1; \
	done
	cat $(ECO_PATHS)

# PICTURE
picture-eco1:
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_DEF=$(ECO_RESULTS)/6_final_picture.def $(OPENROAD) flow/picture.tcl
	python3 flow/picture.py --routed $(ECO_RESULTS)/6_final_picture.def $(ECO_REPORTS)/giraffa_rpu_routed.png $(PICTURE_LEFS)
