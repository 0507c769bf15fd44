# ============================================================================
# tools.mk    Tool commands and options of the implementation flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
PYTHON    ?= python3
THREADS   ?= 8
SHELL      = /bin/bash

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

# Everything that the flow and its checks call; the stock flow streams the
# GDS with klayout, and the bench runs in verilator under sign-off.
FLOW_TOOLS   = $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) $(SIGNOFF) $(PYTHON) poppy klayout verilator make
FLOW_FOLDERS = $(FLOW_HOME) $(PLATFORM_DIR)/lef $(LIB_DIR) $(PLATFORM_DIR)/KLayout

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

VT_FLAVOURS  = R L SL
VT_FILES     = $(foreach group,AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
                 OA_$(1)VT_SS_nldm_211120.lib.gz SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
                 SEQ_$(1)VT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
SLOW_CELL_LIBS  = $(foreach vt,$(VT_FLAVOURS),$(call VT_FILES,$(vt)))
FAST_CELL_LIBS  = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
MACRO_LIBS      = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
CELL_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR      = $(FLOW_BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
SYNTH_EFFORT  ?= medium
SYNTH_GATE_BITS ?= 16

# The RTL is copied first, so that the netlist and the reference for the
# equivalence check come from one and the same text.
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_FILES="$(abspath $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES))))" \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_NETLIST=$(abspath $@) \
	SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) SYNTH_STAGES=$(abspath $(SYNTH_DIR)/stages) \
	SYNTH_HINTS=$(abspath $(SYNTH_DIR)/hints) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(SYNTH_DIR)/ref.found -o $(SYNTH_DIR)/ref.v \
	  $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES))) > $(SYNTH_DIR)/ref.log 2>&1

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The stock flow runs on laypnr with the synthesized netlist in place of its
# own synthesis. Its canonicalisation step is taken as done, so a new netlist
# starts the flow again from the floorplan.
FLOW_VARIANT  = lanes$(LANES)
ORFS_RESULTS  = $(FLOW_BUILD)/results/asap7/$(TOP)/$(FLOW_VARIANT)
ORFS_REPORTS  = $(FLOW_BUILD)/reports/asap7/$(TOP)/$(FLOW_VARIANT)
ORFS_LOGS     = $(FLOW_BUILD)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
# Repair may not use INVx1 or BUFx2: the router's timer took a repair
# INVx1 driving 24 fF as a 12 ps slew where sign-off's reads 356 ps, and
# left 13 pins over the slew limit after routing.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* INVx1_ASAP7_75t_* BUFx2_ASAP7_75t_*

# The ECO after routing repairs only ends under the hold margin. Without
# -hold_missed_only, laypnr's hold repair also pads ends that meet it: 1,787
# buffers and 607 resized cells for 12 ends in a trial, against 7 and 7.
ROUTE_ECO_HOLD_ARGS ?= -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
         FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
         DONT_USE_CELLS="$(ORFS_DONT_USE)" PROJECT_DIR=$(CURDIR) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
         ROUTE_ECO_HOLD_ARGS="$(ROUTE_ECO_HOLD_ARGS)" \
         -o $(abspath $(ORFS_RESULTS))/1_1_yosys_canonicalize.rtlil

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	mkdir -p $(ORFS_RESULTS)
	cp -p $(SYNTH_NETLIST) $@
	cp -p $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

# The stock flow does not track the hooks and settings, so a change of them
# clears the stage that they serve, and the flow's own dependencies redo the
# stages after it.
FLOW_SCRIPTS = tools/tools.mk $(addprefix flow/,config.mk floorplan.tcl scan_swap.tcl tracks.tcl pins.tcl pdn.tcl scan_stitch.tcl)
CTS_SCRIPTS  = $(addprefix flow/,cts_prepare.tcl cts_repair.tcl)
ROUTE_SCRIPTS = flow/route_eco.tcl

$(ORFS_RESULTS)/flow_scripts.stamp: $(FLOW_SCRIPTS)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_floorplan clean_place
	touch $@

$(ORFS_RESULTS)/cts_scripts.stamp: $(CTS_SCRIPTS)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_cts
	touch $@

$(ORFS_RESULTS)/route_scripts.stamp: $(ROUTE_SCRIPTS)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_route
	touch $@

orfs-floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow_scripts.stamp
	$(ORFS) floorplan

orfs-place: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow_scripts.stamp
	$(ORFS) place

orfs-cts: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow_scripts.stamp $(ORFS_RESULTS)/cts_scripts.stamp
	$(ORFS) cts

orfs-route: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow_scripts.stamp $(ORFS_RESULTS)/cts_scripts.stamp \
            $(ORFS_RESULTS)/route_scripts.stamp
	$(ORFS) route

orfs-finish: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow_scripts.stamp $(ORFS_RESULTS)/cts_scripts.stamp \
             $(ORFS_RESULTS)/route_scripts.stamp
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Placed layout as DEF and netlist
# ----------------------------------------------------------------------------

PLACED_DIR        = $(FLOW_BUILD)/placed
PLACED_DEF        = $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST    = $(PLACED_DIR)/$(TOP).v
FLOORPLAN_DEF     = $(PLACED_DIR)/$(TOP)_floorplan.def

# openroad can't read laypnr's databases, so layouts pass between them as DEF.
$(PLACED_DEF) $(PLACED_NETLIST) $(FLOORPLAN_DEF) &: $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/2_1_floorplan.odb
	mkdir -p $(PLACED_DIR)
	printf '%s\n' "read_db $(abspath $(ORFS_RESULTS))/2_1_floorplan.odb" "write_def $(abspath $(FLOORPLAN_DEF))" \
	  > $(PLACED_DIR)/write_floorplan.tcl
	printf '%s\n' "read_db $(abspath $(ORFS_RESULTS))/3_place.odb" "write_def $(abspath $(PLACED_DEF))" \
	  "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath $(PLACED_NETLIST))" \
	  > $(PLACED_DIR)/write_placed.tcl
	$(LAYPNR) -exit -no_init $(PLACED_DIR)/write_floorplan.tcl > $(PLACED_DIR)/write_floorplan.log 2>&1
	$(LAYPNR) -exit -no_init $(PLACED_DIR)/write_placed.tcl > $(PLACED_DIR)/write_placed.log 2>&1

# ----------------------------------------------------------------------------
# Placement reports and picture
# ----------------------------------------------------------------------------

PLACE_REPORTS = $(FLOW_BUILD)/placed

place-report-run: $(PLACED_DEF)
	ORFS_RESULTS=$(abspath $(ORFS_RESULTS)) PLACE_REPORTS=$(abspath $(PLACE_REPORTS)) \
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_place.tcl > $(PLACE_REPORTS)/report_place.log 2>&1
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(PLACED_DEF)) \
	PICTURE_FILE=$(abspath $(FLOW_BUILD))/$(TOP)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(PLACE_REPORTS)/picture.log 2>&1
	cat $(PLACE_REPORTS)/place_summary.txt $(PLACE_REPORTS)/place_lanes.txt
	head -12 $(PLACE_REPORTS)/place_timing.txt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder behind the build link, with its inputs one level
# below.
EQ_DIR = $(FLOW_BUILD)/eqcheck

eqcheck-run: $(PLACED_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(SYNTH_DIR)/ref.found $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(PYTHON) tools/eqcheck_prep.py --netlist $(PLACED_NETLIST) --dir $(EQ_DIR) --top $(TOP) \
	  --findings $(EQ_DIR)/in/ref.found --hints in/hints \
	  --libs "$(SLOW_CELL_LIBS) $(MACRO_LIBS)" --threads $(THREADS)
	cd "$$(cd $(EQ_DIR) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# ----------------------------------------------------------------------------
# Sign-off's early run on the placed DEF
# ----------------------------------------------------------------------------

early-run: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_BUILD)/early -j $(THREADS)

# ----------------------------------------------------------------------------
# Clock trees, final layout and pictures
# ----------------------------------------------------------------------------

CLOCK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SDC=$(abspath $(FUNC_SDC)) \
            $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_clocks.tcl

cts-report-run: $(ORFS_RESULTS)/4_cts.odb
	for corner in slow fast; do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
	  CLOCK_LIBS="$$libs" CLOCK_ODB=$(abspath $<) CLOCK_REPORT=$(abspath $(ORFS_REPORTS))/clock_trees_cts_$$corner.txt \
	    $(CLOCK_RUN) > $(ORFS_REPORTS)/clock_trees_cts_$$corner.log 2>&1 || exit 1; \
	  cat $(ORFS_REPORTS)/clock_trees_cts_$$corner.txt; \
	done

final-report-run: $(ORFS_RESULTS)/6_final.def
	for corner in slow fast; do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
	  CLOCK_LIBS="$$libs" CLOCK_ODB=$(abspath $(ORFS_RESULTS))/6_final.odb \
	  CLOCK_REPORT=$(abspath $(ORFS_REPORTS))/clock_trees_final_$$corner.txt \
	    $(CLOCK_RUN) > $(ORFS_REPORTS)/clock_trees_final_$$corner.log 2>&1 || exit 1; \
	  cat $(ORFS_REPORTS)/clock_trees_final_$$corner.txt; \
	done
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(ORFS_RESULTS))/6_final.def \
	PICTURE_FILE=$(abspath $(FLOW_BUILD))/$(TOP)_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(ORFS_REPORTS)/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, from the
# functional constraints without their driving cells. The abstract comes
# with the slow session.
HANDOFF_DIR   = $(FLOW_BUILD)/handoff
HANDOFF_SDC   = $(HANDOFF_DIR)/$(TOP)_views.sdc
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))

handoff-views-run: $(ORFS_RESULTS)/6_final.def
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF_SDC)
	for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(SLOW_CELL_LIBS)";; tt) libs="$(TYPICAL_CELL_LIBS)";; ff) libs="$(FAST_CELL_LIBS)";; esac; \
	  lef=; [ $$corner = ss ] && lef=$(abspath $(HANDOFF_DIR))/$(TOP).lef; \
	  VIEWS_LIBS="$$libs $(MACRO_LIBS)" VIEWS_ODB=$(abspath $(ORFS_RESULTS))/6_final.odb \
	  VIEWS_SDC=$(abspath $(HANDOFF_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_LIBRARY=$(TOP)_$$corner VIEWS_CELL=$(TOP) VIEWS_LIB_OUT=$(abspath $(HANDOFF_DIR))/$(TOP)_$$corner.lib \
	  VIEWS_SPEF_OUT=$(abspath $(HANDOFF_DIR))/views_$$corner.spef \
	  VIEWS_LEF_OUT=$$lef $(LAYPNR) -exit -no_init -threads $(THREADS) flow/handoff_views.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(ORFS_RESULTS)/6_final.def $(HANDOFF_DIR)/$(TOP).def
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	mv $(HANDOFF_DIR)/views_ss.spef $(HANDOFF_DIR)/$(TOP).spef
	rm -f $(HANDOFF_DIR)/views_*.spef
	cp constraints/ilish_mus_func.sdc constraints/ilish_mus_shift.sdc $(HANDOFF_DIR)/

.PHONY: orfs-floorplan orfs-place orfs-cts orfs-route orfs-finish place-report-run eqcheck-run early-run
.PHONY: cts-report-run final-report-run handoff-views-run
