# ============================================================================
# Makefile    Build targets of the Ilish-MUS hard macro
# ============================================================================

TOP        = ilish_mus
LANES     ?= 4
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

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	$(MAKE) --no-print-directory early-run

eqcheck: place
	$(MAKE) --no-print-directory eqcheck-run

check-floorplan: place $(PLACED_DEF)
	$(OPENROAD) -exit -no_init -python checks/floorplan_check.py -- \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --floorplan-def $(FLOORPLAN_DEF) --def $(PLACED_DEF) \
	  --config flow/config.mk

.PHONY: synth floorplan place place-report early eqcheck check-floorplan
