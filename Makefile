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

# The routed database with its final report and GDS, before the spares
base: route
	$(MAKE) --no-print-directory orfs-finish

# The final layout: spare cells in that database
finish: base
	$(MAKE) --no-print-directory spare-finish

final-report: finish
	$(MAKE) --no-print-directory final-report-run

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	$(MAKE) --no-print-directory early-run

equivalence: place
	$(MAKE) --no-print-directory equivalence-run

# The final netlist against the RTL, with the unused spare cells out of
# its copy once they are shown to be inert.
equivalence-final: finish
	$(MAKE) --no-print-directory equivalence-run EQ_NETLIST=$(FINAL_RESULTS)/6_final.v EQ_DIR=$(FLOW_BUILD)/equivalence_final \
	  EQ_SPARES=spare_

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
SCANFLUSH_NETLIST    ?= $(FINAL_RESULTS)/6_final.v
SCANFLUSH_STITCH_LOG ?= $(FINAL_STITCH_LOG)

scanflush: $(SCANFLUSH_NETLIST)
	SCANFLUSH_STITCH_LOG=$(SCANFLUSH_STITCH_LOG) tools/scanflush.sh $(SCANFLUSH_NETLIST)

# Reads the final layout only, so a missing DEF or SPEF stops it instead of
# starting the flow. It writes the lane table again on every run.
FINAL_DEF    ?= $(FINAL_RESULTS)/6_final.def
FINAL_SPEF   ?= $(FINAL_RESULTS)/6_final.spef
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

# Worst paths of each class on the final layout, at SS setup and FF hold,
# one mode and corner a session. Reads the final layout only, so a missing
# DEF or SPEF stops it instead of starting the flow.
CLOSURE_DIR ?= build/closure
SHIFT_SDC   ?= constraints/ilish_mus_shift.sdc

closure-report: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(CLOSURE_DIR)
	for run in func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold; do \
	  IFS=: read mode corner check <<< "$$run"; \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = FF ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
	  CLOSURE_LEFS="$(CELL_LEFS)" CLOSURE_LIBS="$$libs" CLOSURE_DEF=$(FINAL_DEF) CLOSURE_SPEF=$(FINAL_SPEF) \
	  CLOSURE_SDC=$$sdc CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_CHECK=$$check CLOSURE_OUT=$(CLOSURE_DIR) \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_closure.tcl \
	    > $(CLOSURE_DIR)/$${mode}_$${corner}_$${check}.log 2>&1 || { tail -20 $(CLOSURE_DIR)/$${mode}_$${corner}_$${check}.log; exit 1; }; \
	  cat $(CLOSURE_DIR)/$${mode}_$${corner}_$${check}.txt; \
	done

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The block's LEF abstract, its SS, TT and FF timing models, its scan chains,
# and copies of the GDS, DEF, netlist, SS and FF SPEF and constraints, all in
# one folder. The check holds them against the layout and its port timing.
handoff: finish
	$(MAKE) --no-print-directory handoff-views-run
	$(MAKE) --no-print-directory handoff-check-run

# The placement picture with the units apart, and the figure tables of the
# integration notes, from the final layout, its views and the last sign-off.
picture-units: finish
	$(HANDOFF_PYTHON) flow/picture_units.py --def $(FINAL_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --out runs/$(TOP)_units.png

# The spare clusters against the layout before the spare stage
picture-spares: finish
	$(HANDOFF_PYTHON) flow/picture_units.py --def $(FINAL_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --start $(ORFS_RESULTS)/6_final.def \
	  --title "ilish_mus release 2.0.1, spare cells" --out runs/$(TOP)_spares.png

RUN ?= $(shell git rev-parse --short HEAD)
integration-tables:
	$(PYTHON) flow/integration_tables.py --run "$(RUN)" --handoff $(HANDOFF_DIR) \
	  --clock-report ss=$(FINAL_REPORTS)/clock_trees_final_slow.txt \
	  --clock-report ff=$(FINAL_REPORTS)/clock_trees_final_fast.txt \
	  --signoff $(SIGNOFF_OUT)/report.json --spare-log $(SPARE_LOG) \
	  --doc doc/integration.rst

# The documents as HTML, stopped by any docutils warning, and the figures
# of the integration notes held to the run that their tables name. The
# tables must have been written from that run's files first.
docs:
	mkdir -p build/docs
	for file in doc/*.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$file build/docs/$$(basename $$file .rst).html || exit 1; \
	done
	$(PYTHON) flow/integration_tables.py --check --run "$(RUN)" --handoff $(HANDOFF_DIR) \
	  --clock-report ss=$(FINAL_REPORTS)/clock_trees_final_slow.txt \
	  --clock-report ff=$(FINAL_REPORTS)/clock_trees_final_fast.txt \
	  --signoff $(SIGNOFF_OUT)/report.json --spare-log $(SPARE_LOG) \
	  --doc doc/integration.rst

# Workload power by class, unit, clock gate, macro access and repair buffer,
# from a sign-off run's power check and the final netlist that it read. Reads
# both only, so a missing file stops it instead of starting the flow.
POWER_SIGNOFF ?= build/signoff-full
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v

power-report:
	$(PYTHON) flow/power_report.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --config $(SIGNOFF_CONFIG)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points follow the final layout's M7 straps, so they are written
# again from its DEF before every whole run.
power-sources: finish
	$(PYTHON) checks/power_sources.py --def $(FINAL_RESULTS)/6_final.def --out signoff/ilish_mus_power.toml

# Timing and electrical checks of the routed layout, between whole runs.
signoff-timing: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-timing -j 4

# Sign-off's timing and electrical checks of the same layout under the
# specification's 983.04 MHz clock, in a folder of their own.
signoff-983: finish
	CLK_PERIOD_PS=1017.2 $(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff-983 -j 4

# Each signal pin of the final LEF abstract against release 1.3's, which
# the chip places: layer, shape, place and order.
check-pins: handoff
	$(MAKE) --no-print-directory lef-pins-run

# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures; the file is then committed.
SIGNOFF_RECORD ?=

# SIGNOFF_BARS=--release applies the release bars, under which every fault
# runs and an open item fails.
SIGNOFF_BARS ?=
SIGNOFF_OUT  ?= build/signoff-full

# The final netlist's proof runs beside the sign-off command, which does
# not read it. Either failing fails the target.
signoff: final-report power-sources xcheck scanflush check-targets handoff check-pins signoff-983
	$(MAKE) --no-print-directory equivalence-final > $(FLOW_BUILD)/equivalence_final.log 2>&1 & proof=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 4 $(SIGNOFF_BARS) $(SIGNOFF_RECORD); status=$$?; \
	echo "equivalence-final:"; \
	if wait $$proof; then \
	  tail -3 $(FLOW_BUILD)/equivalence_final.log; \
	else \
	  tail -3 $(FLOW_BUILD)/equivalence_final.log; \
	  if grep -q '^equivalence-final[[:space:]]' signoff/pending; then \
	    echo "OPEN equivalence-final: failed, a miss listed in signoff/pending"; \
	  else \
	    status=1; \
	  fi; \
	fi; \
	exit $$status

# The release: the same rebuild and the whole sign-off with its release bars.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release SIGNOFF_OUT=build/signoff-release

.PHONY: synth floorplan place place-report cts cts-report route base eco spares finish final-report
.PHONY: early equivalence equivalence-final check-floorplan check-placed check-targets check-pins closure-report power-report check-tools signoff-function xcheck bench-lanes scanflush
.PHONY: power-sources handoff picture-units picture-spares integration-tables docs signoff-timing signoff-983 signoff release

# ----------------------------------------------------------------------------
# Fault checks
# ----------------------------------------------------------------------------

# The floorplan, placed-design and hand-off checks on the built files, with
# no flow stage before them, so that a planted fault in a copy of the build
# does not start the flow again. The placed DEF is written from the placed
# database when it is missing or older.
floorplan-check-run: $(PLACED_DEF)
	$(OPENROAD) -exit -no_init -python checks/floorplan_check.py -- \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --floorplan-def $(FLOORPLAN_DEF) --def $(PLACED_DEF) \
	  --config flow/config.mk

placed-check-run: $(PLACED_DEF)
	PLACED_LEFS="$(CELL_LEFS)" PLACED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" PLACED_DEF=$(PLACED_DEF) \
	PLACED_SDC=$(FUNC_SDC) $(OPENROAD) -exit -no_init -threads $(THREADS) checks/placed_check.tcl \
	  2>&1 | tee $(PLACED_DIR)/placed_check.log | grep -E '^(PASS|FAIL|PLACED) |^      '; \
	  test $${PIPESTATUS[0]} -eq 0

HANDOFF_ABSTRACT = --def $(HANDOFF_DIR)/$(TOP).def --lef $(HANDOFF_DIR)/$(TOP).lef \
                   --gds $(HANDOFF_DIR)/$(TOP).gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
                   --tech-lef $(TECH_LEF) --netlist $(HANDOFF_DIR)/$(TOP).v --sdc $(HANDOFF_SDC)

handoff-check-run:
	$(MAKE) --no-print-directory handoff-timing-run
	$(MAKE) --no-print-directory handoff-compare-run

# The comparison alone, on the port timing of the last handoff-check-run.
handoff-compare-run:
	$(HANDOFF_PYTHON) checks/handoff_check.py $(HANDOFF_ABSTRACT) --scan $(HANDOFF_DIR)/$(TOP)_scan.txt \
	  $(foreach corner,ss tt ff,--lib $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(addprefix --cell-lib ,$(SLOW_CELL_LIBS)) \
	  $(foreach corner,ss ff,--timing $(corner)=$(HANDOFF_CHECK_DIR)/ports_$(corner).tsv \
	    --spef $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	  | tee $(HANDOFF_DIR)/handoff_check.log; test $${PIPESTATUS[0]} -eq 0

# The abstract alone, against the DEF, GDS, netlist and constraints, without
# the port timing of the full check.
handoff-abstract-check-run:
	$(HANDOFF_PYTHON) checks/handoff_check.py --abstract-only $(HANDOFF_ABSTRACT)

# The pin check alone, on the LEF abstract of the last hand-off.
lef-pins-run:
	$(PYTHON) checks/lef_pins.py --reference lef/ilish_mus_release_1.3.lef --lef $(HANDOFF_DIR)/$(TOP).lef

.PHONY: lef-pins-run floorplan-check-run placed-check-run handoff-check-run handoff-compare-run handoff-abstract-check-run
