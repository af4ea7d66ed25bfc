.DEFAULT_GOAL := place

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# IMPLEMENTATION FLOW (OpenROAD-flow-scripts)
# ============================================================================

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/xcc_engine/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/xcc_engine/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/xcc_engine/base

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line.
# To the platform's list we add SLVT, kept for timing repair, and DFFHQx4,
# which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan place
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# ============================================================================
# FLOW CHECKS (CI)
# ============================================================================

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# Names that match nothing are only warnings in OpenSTA, so the log of the
# check is searched for them.
.PHONY: flow-check check-placed check-early check-floorplan
flow-check: check-placed check-early check-floorplan

check-placed: place
	mkdir -p $(FLOW_LOGS)
	openroad -exit -no_init -threads $(NUM_CORES) flow/check_placed.tcl 2>&1 | tee $(FLOW_LOGS)/check_placed.log
	! grep -E "\[(WARNING|ERROR) STA-[0-9]+\] .*'.*' not found" $(FLOW_LOGS)/check_placed.log

check-early: place
	signoff run signoff/xcc_engine.toml --early $(PLACED_ODB)

check-floorplan: place
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
