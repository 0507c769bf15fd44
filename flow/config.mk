# ============================================================================
# config.mk    Flow settings of the block for OpenROAD-flow-scripts
# ============================================================================

export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME      = ilish_mus
export DESIGN_NICKNAME  = ilish_mus
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# RVT is the default flavour, LVT is open and SLVT is held to a quarter of
# the cells. The SRAMs have a typical view only, used at both corners.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_LEFS              = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
MACRO_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step.
export VERILOG_FILES    = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The stock step makes a first floorplan at the target utilisation; the hook
# then sizes die and core from the scan netlist and places the macros.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN       = 2.16
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS    = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(PROJECT_DIR)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stock repair after the tree is skipped. The hook reads the functional
# constraints again once the tree stands, so that port budgets count from the
# built tree, and then repairs. The flow clears SDC_FILE before this step,
# hence a variable of the block's own.
export BLOCK_FUNC_SDC         = $(PROJECT_DIR)/constraints/ilish_mus_func.sdc
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries the rails only; M8 and M9 belong to the chip.
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Whatever misses on the extracted layout is repaired right after detailed
# routing, before fill. The flow drops its own hold margin from the
# environment at this stage, hence a variable of the block's own.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
