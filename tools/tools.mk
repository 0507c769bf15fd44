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
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       = $(TECH_LEF) \
                  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage is cleared and redone when the hash of its inputs differs from the
# one in its record, never because of file dates, so a fresh checkout or a
# copied build folder redoes only what changed. Each hash takes in the one of
# the stage before, so a change also clears every later stage. Settings count
# only where they are named in a hash, so a new setting that changes a result
# must be added to the hash of its stage.
stage_hash = $(firstword $(shell { printf '%s\n' '$(2)'; sha256sum $(1) /dev/null; } | sha256sum))
stage_redo = $(if $(filter-out $(file <$(1)),$(2)),FORCE)

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR      = $(FLOW_BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
SYNTH_EFFORT  ?= medium
SYNTH_GATE_BITS ?= 16
# At most this many register bits behind one inferred gate (run power-2)
SYNTH_GATE_MAX_BITS ?= 32

# gatesyn joins two inputs of one cell (A2 and A3 of AO32x1, for example)
# where its timer counts them as switching together, which no other timer
# does. Such cells on port paths are rebuilt with their inputs apart, so that
# the hand-off models and sign-off time them as they switch.
SYNTH_SHARED_BARS = '*x1p*_ASAP7*' '*xp*_ASAP7*'
SYNTH_SETTINGS = $(TOP) $(LANES) $(SYNTH_EFFORT) $(SYNTH_GATE_BITS) $(SYNTH_GATE_MAX_BITS) \
                 $(notdir $(SLOW_CELL_LIBS) $(MACRO_LIBS)) $(SYNTH_SHARED_BARS)
SYNTH_HASH     := $(call stage_hash,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/shared_inputs.py,$(SYNTH_SETTINGS) grade)

# The RTL is copied first, so that the netlist and the reference for the
# equivalence check come from one and the same text. $(1) is the folder,
# $(2) the netlist and $(3) the stage hash.
define synthesize
	rm -rf $(1)/stages $(1)/hints $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) SYNTH_FILES="$(abspath $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))))" \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_NETLIST=$(abspath $(1)/$(TOP)_mapped.v) \
	SYNTH_REPORTS=$(abspath $(1)) SYNTH_STAGES=$(abspath $(1)/stages) \
	SYNTH_HINTS=$(abspath $(1)/hints) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl 2>&1 | tee $(1)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/shared_inputs.py rewrite $(1)/$(TOP)_mapped.v $(2) --liberty $(SLOW_CELL_LIBS) \
	  --dont-use $(SYNTH_SHARED_BARS) | tee $(1)/shared_inputs.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/ref.found -o $(1)/ref.v \
	  $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) > $(1)/ref.log 2>&1
	echo $(3) > $(1)/synth.sha256
endef

$(SYNTH_NETLIST): $(call stage_redo,$(SYNTH_DIR)/synth.sha256,$(SYNTH_HASH))
	$(call synthesize,$(SYNTH_DIR),$@,$(SYNTH_HASH))

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The stock flow runs on laypnr with the synthesized netlist in place of its
# own synthesis. Its canonicalisation step is taken as done, and the netlist
# is copied in when the floorplan stage is cleared.
FLOW_VARIANT  = lanes$(LANES)
ORFS_RESULTS  = $(FLOW_BUILD)/results/asap7/$(TOP)/$(FLOW_VARIANT)
ORFS_REPORTS  = $(FLOW_BUILD)/reports/asap7/$(TOP)/$(FLOW_VARIANT)
ORFS_LOGS     = $(FLOW_BUILD)/logs/asap7/$(TOP)/$(FLOW_VARIANT)
# Repair may not use INVx1 or BUFx2: without them the layout has about 650
# fewer cells and twice the slew margin on the scan-enable tree, for 0.4%
# more cell area (run closure-1).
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

# Stage hashes of the layout
FLOW_SCRIPTS  = $(addprefix flow/,config.mk floorplan.tcl scan_swap.tcl tracks.tcl pins.tcl pdn.tcl scan_stitch.tcl)
CTS_SCRIPTS   = $(addprefix flow/,cts_prepare.tcl cts_repair.tcl)
ROUTE_SCRIPTS = flow/route_eco.tcl

FLOW_HASH    := $(call stage_hash,$(FLOW_SCRIPTS),$(SYNTH_HASH) $(FLOW_VARIANT) $(LAYPNR) $(ORFS_DONT_USE))
CTS_HASH     := $(call stage_hash,$(CTS_SCRIPTS),$(FLOW_HASH))
ROUTE_HASH   := $(call stage_hash,$(ROUTE_SCRIPTS),$(CTS_HASH) $(ROUTE_ECO_HOLD_ARGS))
FINISH_HASH  := $(call stage_hash,,$(ROUTE_HASH))

FLOW_REDO    := $(call stage_redo,$(ORFS_RESULTS)/flow.sha256,$(FLOW_HASH))
CTS_REDO     := $(call stage_redo,$(ORFS_RESULTS)/cts.sha256,$(CTS_HASH))
ROUTE_REDO   := $(call stage_redo,$(ORFS_RESULTS)/route.sha256,$(ROUTE_HASH))
FINISH_REDO  := $(call stage_redo,$(ORFS_RESULTS)/finish.sha256,$(FINISH_HASH))

# Stage clearing
$(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/flow.sha256 &: $(FLOW_REDO) | $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_floorplan clean_place
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	echo $(FLOW_HASH) > $(ORFS_RESULTS)/flow.sha256

$(ORFS_RESULTS)/cts.sha256: $(CTS_REDO)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_cts
	echo $(CTS_HASH) > $@

$(ORFS_RESULTS)/route.sha256: $(ROUTE_REDO)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_route
	echo $(ROUTE_HASH) > $@

$(ORFS_RESULTS)/finish.sha256: $(FINISH_REDO)
	mkdir -p $(ORFS_RESULTS)
	$(ORFS) clean_finish
	echo $(FINISH_HASH) > $@

# Files that the stock flow makes, stage by stage in the order of its rules
ORFS_OBJECTS  = $(FLOW_BUILD)/objects/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_FILES    = $(addprefix $(ORFS_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
                  2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
                  2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb \
                  3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
CTS_FILES     = $(addprefix $(ORFS_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
ROUTE_FILES   = $(addprefix $(ORFS_RESULTS)/,5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb \
                  5_route.sdc)
FINISH_FILES  = $(addprefix $(ORFS_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(ORFS_LOGS)/6_report.log \
                $(addprefix $(ORFS_RESULTS)/,6_final.def 6_final.v) \
                $(addprefix $(ORFS_OBJECTS)/,klayout_tech.lef klayout.lyt) \
                $(addprefix $(ORFS_RESULTS)/,6_1_merged.gds 6_final.gds)

# The stock flow compares file dates, which a checkout or a copy leaves in
# any order. Its files from the stages whose hash holds are passed as old
# files, up to the first one missing, so that it makes only what is missing
# and what follows. Under make -n, the input of the first stage to be cleared
# is passed as new instead, so that the flow shows what would be redone.
ORFS_CURRENT  = $(if $(FLOW_REDO),,$(FLOW_FILES) $(if $(CTS_REDO),,$(CTS_FILES) \
                  $(if $(ROUTE_REDO),,$(ROUTE_FILES) $(if $(FINISH_REDO),,$(FINISH_FILES)))))
ORFS_STALE    = $(if $(FLOW_REDO),$(ORFS_RESULTS)/1_2_yosys.v,$(if $(CTS_REDO),$(ORFS_RESULTS)/3_place.odb, \
                  $(if $(ROUTE_REDO),$(ORFS_RESULTS)/4_cts.odb,$(if $(FINISH_REDO),$(ORFS_RESULTS)/5_route.odb))))
DRY_RUN       = $(findstring n,$(firstword -$(MAKEFLAGS)))
ORFS_KEEP     = $$(for file in $$ORFS_OLD; do [ -e $$file ] || break; echo -o $$file; done; \
                  for file in $$ORFS_NEW; do [ -e $$file ] && echo -W $$file; done)

# The final files stand for the stock finish step, whose time summary would
# run every time.
ORFS_FINAL    = $(ORFS_LOGS)/6_report.log $(addprefix $(ORFS_RESULTS)/,6_final.v 6_final.sdc 6_final.gds)

orfs-floorplan orfs-place orfs-cts orfs-route orfs-finish: \
  export ORFS_OLD = $(abspath $(filter-out $(ORFS_STALE),$(ORFS_CURRENT)))
orfs-floorplan orfs-place orfs-cts orfs-route orfs-finish: \
  export ORFS_NEW = $(if $(DRY_RUN),$(abspath $(ORFS_STALE)))

orfs-floorplan: $(ORFS_RESULTS)/flow.sha256
	+$(ORFS) $(ORFS_KEEP) floorplan

orfs-place: $(ORFS_RESULTS)/flow.sha256
	+$(ORFS) $(ORFS_KEEP) place

orfs-cts: $(ORFS_RESULTS)/flow.sha256 $(ORFS_RESULTS)/cts.sha256
	+$(ORFS) $(ORFS_KEEP) cts

orfs-route: $(ORFS_RESULTS)/flow.sha256 $(ORFS_RESULTS)/cts.sha256 $(ORFS_RESULTS)/route.sha256
	+$(ORFS) $(ORFS_KEEP) route

orfs-finish: $(ORFS_RESULTS)/flow.sha256 $(ORFS_RESULTS)/cts.sha256 $(ORFS_RESULTS)/route.sha256 \
             $(ORFS_RESULTS)/finish.sha256
	+$(ORFS) $(ORFS_KEEP) $(abspath $(ORFS_FINAL))

# ----------------------------------------------------------------------------
# Spare cells on the routed database
# ----------------------------------------------------------------------------

# The spares go into the final database of the routed flow, in a flow
# variant of their own, and the stock final report and GDS merge run on
# that variant.
SPARE_VARIANT     = $(FLOW_VARIANT)_spare
SPARE_RESULTS     = $(FLOW_BUILD)/results/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_LOGS        = $(FLOW_BUILD)/logs/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_REPORTS     = $(FLOW_BUILD)/reports/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_OBJECTS     = $(FLOW_BUILD)/objects/asap7/$(TOP)/$(SPARE_VARIANT)
SPARE_LOG         = $(SPARE_LOGS)/5_spare.log
SPARE_SCRIPTS     = flow/spare_edit.tcl flow/spare_route.tcl
SPARE_HOLD_MARGIN = 10
# laypnr takes the inputs of a gate on one net as switching together
# unless told otherwise, and sign-off's timer takes them one at a time
# (run handoff-3), so the stage's repair reads as sign-off does.
SPARE_TIMER_SETUP = set_joint_inputs 0
# Pinned, so that every run of the stage lays out the same wires
SPARE_THREADS     = 8
SPARE_FILL_CELLS  = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# Spare cells as a share of the placed cells, in percent
SPARE_SHARE       = 1.0
SPARE_HASH       := $(call stage_hash,$(SPARE_SCRIPTS) $(FUNC_SDC),$(FINISH_HASH) $(SPARE_SHARE) $(SPARE_HOLD_MARGIN) \
                      $(SPARE_FILL_CELLS) $(LAYPNR) $(SPARE_THREADS) $(SPARE_TIMER_SETUP))

$(SPARE_RESULTS)/6_1_fill.odb: $(call stage_redo,$(SPARE_RESULTS)/spare.sha256,$(SPARE_HASH)) | $(ORFS_RESULTS)/6_final.odb
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS) $(SPARE_OBJECTS)
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS)
	SPARE_START_ODB=$(ORFS_RESULTS)/6_final.odb SPARE_SDC=$(FUNC_SDC) SPARE_SHARE=$(SPARE_SHARE) \
	SPARE_SLOW_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SPARE_FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" \
	SPARE_RESULTS=$(SPARE_RESULTS) SPARE_REPORTS=$(SPARE_REPORTS) SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
	SPARE_FILL_CELLS="$(SPARE_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	SPARE_TIMER_SETUP="$(SPARE_TIMER_SETUP)" \
	  $(LAYPNR) -exit -no_init -threads $(SPARE_THREADS) flow/spare_route.tcl > $(SPARE_LOG) 2>&1 \
	  || { tail -30 $(SPARE_LOG); exit 1; }
	grep -E '^(spare_edit|spare_route|scan_stitch)' $(SPARE_LOG)
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ORFS_RESULTS)/6_final.sdc $(SPARE_RESULTS)/
	echo $(SPARE_HASH) > $(SPARE_RESULTS)/spare.sha256

ORFS_SPARE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
               FLOW_VARIANT=$(SPARE_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
               DONT_USE_CELLS="$(ORFS_DONT_USE)" PROJECT_DIR=$(CURDIR) \
               SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))

SPARE_FINAL = $(SPARE_LOGS)/6_report.log $(addprefix $(SPARE_RESULTS)/,6_final.v 6_final.gds)
SPARE_KEEP  = $(foreach file,6_1_fill.odb 6_1_fill.sdc 6_final.sdc,-o $(abspath $(SPARE_RESULTS))/$(file))

spare-finish: $(SPARE_RESULTS)/6_1_fill.odb
	+$(ORFS_SPARE) $(SPARE_KEEP) $$(for file in $(abspath $(SPARE_FINAL)) $(abspath $(SPARE_RESULTS))/6_final.def \
	  $(abspath $(SPARE_RESULTS))/6_final.odb $(abspath $(SPARE_RESULTS))/6_1_merged.gds; do [ -e $$file ] && echo -o $$file; done) \
	  $(abspath $(SPARE_FINAL))

.PHONY: spare-finish

# The final layout is the spare stage's, whose stitch log holds the
# lengths of the scan chains.
FINAL_RESULTS    = $(SPARE_RESULTS)
FINAL_REPORTS    = $(SPARE_REPORTS)
FINAL_STITCH_LOG = $(SPARE_LOG)

# ----------------------------------------------------------------------------
# Placed layout as DEF and netlist
# ----------------------------------------------------------------------------

PLACED_DIR        = $(FLOW_BUILD)/placed
PLACED_DEF        = $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST    = $(PLACED_DIR)/$(TOP).v
FLOORPLAN_DEF     = $(PLACED_DIR)/$(TOP)_floorplan.def

# openroad can't read laypnr's databases, so layouts pass between them as DEF.
$(PLACED_DEF) $(PLACED_NETLIST) $(FLOORPLAN_DEF) &: $(call stage_redo,$(PLACED_DIR)/placed.sha256,$(FLOW_HASH)) \
                                                    | $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/2_1_floorplan.odb
	mkdir -p $(PLACED_DIR)
	printf '%s\n' "read_db $(abspath $(ORFS_RESULTS))/2_1_floorplan.odb" "write_def $(abspath $(FLOORPLAN_DEF))" \
	  > $(PLACED_DIR)/write_floorplan.tcl
	printf '%s\n' "read_db $(abspath $(ORFS_RESULTS))/3_place.odb" "write_def $(abspath $(PLACED_DEF))" \
	  "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath $(PLACED_NETLIST))" \
	  > $(PLACED_DIR)/write_placed.tcl
	$(LAYPNR) -exit -no_init $(PLACED_DIR)/write_floorplan.tcl > $(PLACED_DIR)/write_floorplan.log 2>&1
	$(LAYPNR) -exit -no_init $(PLACED_DIR)/write_placed.tcl > $(PLACED_DIR)/write_placed.log 2>&1
	echo $(FLOW_HASH) > $(PLACED_DIR)/placed.sha256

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
EQ_DIR       ?= $(FLOW_BUILD)/eqcheck
EQ_NETLIST   ?= $(PLACED_NETLIST)
EQ_REFERENCE ?= $(SYNTH_DIR)
EQ_GUIDE     ?=
# Instance prefix of spare cells, which the proof's copy leaves out, and
# the log of a stage that names spares in use, which stay in
EQ_SPARES    ?=
EQ_SPARE_LOG ?=

equivalence-run: $(EQ_NETLIST) $(EQ_REFERENCE)/$(TOP).v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(EQ_REFERENCE)/ref.v $(EQ_REFERENCE)/ref.v.boxes $(EQ_REFERENCE)/ref.found $(EQ_DIR)/in/
	cp -r $(EQ_REFERENCE)/hints $(EQ_DIR)/in/hints
	$(PYTHON) tools/eqcheck_prep.py --netlist $(EQ_NETLIST) --dir $(EQ_DIR) --top $(TOP) \
	  --findings $(EQ_DIR)/in/ref.found --hints in/hints $(EQ_GUIDE) $(if $(EQ_SPARES),--spares $(EQ_SPARES)) $(if $(EQ_SPARE_LOG),--spare-log $(EQ_SPARE_LOG)) \
	  --libs "$(SLOW_CELL_LIBS) $(MACRO_LIBS)" --threads $(THREADS)
	cd "$$(cd $(EQ_DIR) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# The proof copy's spare check alone, on the final netlist: every spare
# that the metal-only change did not use must be inert.
SPARE_CHECK_DIR = $(FLOW_BUILD)/spare_check

spare-check-run:
	rm -rf $(SPARE_CHECK_DIR) && mkdir -p $(SPARE_CHECK_DIR)/in
	$(PYTHON) tools/eqcheck_prep.py --netlist $(FINAL_RESULTS)/6_final.v --dir $(SPARE_CHECK_DIR) --top $(TOP) \
	  --spares spare_ --spares-only --libs "$(SLOW_CELL_LIBS) $(MACRO_LIBS)"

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

final-report-run: $(FINAL_RESULTS)/6_final.def
	for corner in slow fast; do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; [ $$corner = fast ] && libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; \
	  CLOCK_LIBS="$$libs" CLOCK_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb \
	  CLOCK_REPORT=$(abspath $(FINAL_REPORTS))/clock_trees_final_$$corner.txt \
	    $(CLOCK_RUN) > $(FINAL_REPORTS)/clock_trees_final_$$corner.log 2>&1 || exit 1; \
	  cat $(FINAL_REPORTS)/clock_trees_final_$$corner.txt; \
	done
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(abspath $(FINAL_RESULTS))/6_final.def \
	PICTURE_FILE=$(abspath $(FLOW_BUILD))/$(TOP)_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FINAL_REPORTS)/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, from the
# functional constraints without their driving cells. scan_en is left free
# in them, so that the scan ports carry arcs too: setup at the functional
# clock is stricter than at the 100 MHz shift clock, and hold is the same.
# The abstract comes with the slow session. Each session extracts the layout
# again; the kit has one set of extraction rules, so the SS and FF
# parasitics come out equal, and both are kept. laypnr times the inputs of
# a gate that one net drives as switching together unless set_joint_inputs
# is 0, and sign-off's timer takes them one at a time (run handoff-3).
HANDOFF_DIR         = $(FLOW_BUILD)/handoff
HANDOFF_SDC         = $(HANDOFF_DIR)/$(TOP)_views.sdc
HANDOFF_STITCH_LOG  = $(FINAL_STITCH_LOG)
HANDOFF_CHECK_DIR   = $(FLOW_BUILD)/handoff_check
HANDOFF_PYTHON      = $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
TYPICAL_CELL_LIBS   = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
HANDOFF_CORNER_LIBS = case $$corner in ss) libs="$(SLOW_CELL_LIBS)";; tt) libs="$(TYPICAL_CELL_LIBS)";; \
                        ff) libs="$(FAST_CELL_LIBS)";; esac

handoff-views-run: $(FINAL_RESULTS)/6_final.def
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	grep -v -E '^(set_driving_cell|set_case_analysis .*scan_en)' $(FUNC_SDC) > $(HANDOFF_SDC)
	for corner in ss tt ff; do \
	  $(HANDOFF_CORNER_LIBS); \
	  lef=; [ $$corner = ss ] && lef=$(abspath $(HANDOFF_DIR))/views_ss.lef; \
	  VIEWS_TIMER_SETUP="set_joint_inputs 0" \
	  VIEWS_LIBS="$$libs $(MACRO_LIBS)" VIEWS_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb \
	  VIEWS_SDC=$(abspath $(HANDOFF_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_LIBRARY=$(TOP)_$$corner VIEWS_CELL=$(TOP) VIEWS_LIB_OUT=$(abspath $(HANDOFF_DIR))/$(TOP)_$$corner.lib \
	  VIEWS_SPEF_OUT=$(abspath $(HANDOFF_DIR))/views_$$corner.spef \
	  VIEWS_LEF_OUT=$$lef $(LAYPNR) -exit -no_init -threads $(THREADS) flow/handoff_views.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/handoff_lef.py --abstract $(HANDOFF_DIR)/views_ss.lef --def $(FINAL_RESULTS)/6_final.def \
	  --gds $(FINAL_RESULTS)/6_final.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(TECH_LEF) --sdc $(HANDOFF_SDC) --out $(HANDOFF_DIR)/$(TOP).lef
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FINAL_RESULTS)/6_final.def $(HANDOFF_DIR)/$(TOP).def
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	mv $(HANDOFF_DIR)/views_ss.spef $(HANDOFF_DIR)/$(TOP)_ss.spef
	mv $(HANDOFF_DIR)/views_ff.spef $(HANDOFF_DIR)/$(TOP)_ff.spef
	rm -f $(HANDOFF_DIR)/views_*.spef $(HANDOFF_DIR)/views_ss.lef $(HANDOFF_DIR)/*_power.json
	cp constraints/ilish_mus_func.sdc constraints/ilish_mus_shift.sdc $(HANDOFF_DIR)/
	$(PYTHON) flow/handoff_scan.py --netlist $(HANDOFF_DIR)/$(TOP).v --stitch-log $(HANDOFF_STITCH_LOG) \
	  --out $(HANDOFF_DIR)/$(TOP)_scan.txt

# The check times every port of the routed block again in OpenROAD, from the
# hand-off netlist and parasitics, one corner a session. The port delays of
# the constraints are left out, since each port is timed from a delay of 0.
handoff-timing-run: $(HANDOFF_DIR)/$(TOP).v
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	grep -v -E '^set_(input|output)_delay' $(HANDOFF_SDC) > $(HANDOFF_CHECK_DIR)/ports.sdc
	pids=; for corner in ss ff; do \
	  $(HANDOFF_CORNER_LIBS); \
	  TIMING_LEFS="$(CELL_LEFS)" TIMING_LIBS="$$libs $(MACRO_LIBS)" TIMING_TOP=$(TOP) \
	  TIMING_NETLIST=$(HANDOFF_DIR)/$(TOP).v TIMING_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	  TIMING_SDC=$(HANDOFF_CHECK_DIR)/ports.sdc TIMING_OUT=$(HANDOFF_CHECK_DIR)/ports_$$corner.tsv \
	    $(OPENROAD) -exit -no_init -threads 2 checks/handoff_timing.tcl \
	    > $(HANDOFF_CHECK_DIR)/ports_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -q -n 2 $(HANDOFF_CHECK_DIR)/ports_*.log; exit $$status

.PHONY: FORCE orfs-floorplan orfs-place orfs-cts orfs-route orfs-finish place-report-run equivalence-run early-run
.PHONY: spare-check-run
.PHONY: cts-report-run final-report-run handoff-views-run handoff-timing-run
