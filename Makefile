# ============================================================================
# Makefile    Build targets of the Ilish-MUS hard macro
# ============================================================================

TOP        = ilish_mus
LANES     ?= 3
FLOW_BUILD = build/flow
FUNC_SDC   = constraints/ilish_mus_func.sdc
SIGNOFF_CONFIG ?= signoff/ilish_mus.toml

# The RTL file list comes from the design description once it exists.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
               "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth: $(ORFS_RESULTS)/1_2_yosys.v

floorplan: synth
	$(MAKE) --no-print-directory orfs-floorplan

place: synth
	$(MAKE) --no-print-directory orfs-place

place-report: place
	$(MAKE) --no-print-directory place-report-run

cts: place
	$(MAKE) --no-print-directory orfs-cts

cts-report: cts
	$(MAKE) --no-print-directory cts-report-run

route: cts
	$(MAKE) --no-print-directory orfs-route

finish: route
	$(MAKE) --no-print-directory orfs-finish

final-report: finish
	$(MAKE) --no-print-directory final-report-run

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	$(MAKE) --no-print-directory early-run

equivalence: place
	$(MAKE) --no-print-directory eqcheck-run

check-floorplan: place
	$(MAKE) --no-print-directory $(PLACED_DEF)
	$(OPENROAD) -exit -no_init -python checks/floorplan_check.py -- \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --floorplan-def $(FLOORPLAN_DEF) --def $(PLACED_DEF) \
	  --config flow/config.mk

check-placed: place
	$(MAKE) --no-print-directory $(PLACED_DEF)
	PLACED_LEFS="$(CELL_LEFS)" PLACED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" PLACED_DEF=$(PLACED_DEF) \
	PLACED_SDC=$(FUNC_SDC) $(OPENROAD) -exit -no_init -threads $(THREADS) checks/placed_check.tcl \
	  2>&1 | tee $(PLACED_DIR)/placed_check.log | grep -E '^(PASS|FAIL|PLACED) |^      '; \
	  test $${PIPESTATUS[0]} -eq 0

check-tools:
	@missing=0; \
	for tool in $(FLOW_TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found    $$tool"; else echo "missing  $$tool"; missing=1; fi; \
	done; \
	for folder in $(FLOW_FOLDERS); do \
	  if [ -d $$folder ]; then echo "found    $$folder"; else echo "missing  $$folder"; missing=1; fi; \
	done; \
	exit $$missing

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

xcheck:
	tools/xcheck.sh

# The testbench at three, four and five lanes, on copies of the bench that
# set the lane count on the design instance.
bench-lanes:
	tools/bench_lanes.sh

# Reads the flow's results only, so a missing final netlist stops it instead
# of starting the flow.
SCANFLUSH_NETLIST    ?= $(ORFS_RESULTS)/6_final.v
SCANFLUSH_STITCH_LOG ?= $(ORFS_LOGS)/3_3_place_gp.log

scanflush: $(SCANFLUSH_NETLIST)
	SCANFLUSH_STITCH_LOG=$(SCANFLUSH_STITCH_LOG) tools/scanflush.sh $(SCANFLUSH_NETLIST)

# Reads the final layout only, so a missing DEF or SPEF stops it instead of
# starting the flow. It writes the lane table again on every run.
FINAL_DEF    ?= $(ORFS_RESULTS)/6_final.def
FINAL_SPEF   ?= $(ORFS_RESULTS)/6_final.spef
TARGETS_SDC  ?= $(FUNC_SDC)
LANE_TABLE   ?= doc/lane_loops.rst
TARGETS_LOG  ?= $(FLOW_BUILD)/check_targets.log

check-targets: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(dir $(TARGETS_LOG))
	TARGETS_LEFS="$(CELL_LEFS)" TARGETS_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" TARGETS_DEF=$(FINAL_DEF) \
	TARGETS_SPEF=$(FINAL_SPEF) TARGETS_SDC=$(TARGETS_SDC) TARGETS_TRACKS=flow/tracks.tcl TARGETS_LANES=$(LANES) \
	TARGETS_TABLE=$(LANE_TABLE) $(OPENROAD) -exit -no_init -threads $(THREADS) checks/targets.tcl \
	  2>&1 | tee $(TARGETS_LOG) | grep -E '^(PASS|FAIL|info|TARGETS) |^      '; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The block's LEF abstract, its SS, TT and FF timing models, and copies of
# the GDS, DEF, netlist, SPEF and constraints, all in one folder.
handoff: finish
	$(MAKE) --no-print-directory handoff-views-run
	$(PYTHON) checks/handoff_check.py --def $(HANDOFF_DIR)/$(TOP).def --lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(foreach corner,ss tt ff,--lib $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	  | tee $(HANDOFF_DIR)/handoff_check.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points follow the final layout's M7 straps, so they are written
# again from its DEF before every whole run.
power-sources: finish
	$(PYTHON) checks/power_sources.py --def $(ORFS_RESULTS)/6_final.def --out signoff/ilish_mus_power.toml

# Timing and electrical checks of the routed layout, between whole runs.
signoff-timing: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-timing -j 4

# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures; the file is then committed.
SIGNOFF_RECORD ?=

signoff: final-report power-sources xcheck scanflush check-targets handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff-full -j 4 $(SIGNOFF_RECORD)

.PHONY: synth floorplan place place-report cts cts-report route finish final-report
.PHONY: early equivalence check-floorplan check-placed check-targets check-tools signoff-function xcheck bench-lanes scanflush
.PHONY: power-sources handoff signoff-timing signoff
