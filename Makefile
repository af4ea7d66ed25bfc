.DEFAULT_GOAL := place

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# IMPLEMENTATION FLOW (OpenROAD-flow-scripts)
# ============================================================================

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/xcc_engine/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/xcc_engine/base

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line.
# To the platform's list we add SLVT, kept for timing repair, and DFFHQx4,
# which has no scan twin. Without DFFHQx4 a flop maps to DFFHQN and its
# complement, and every ban moves the cover and its delay ("Cell mapping under
# a dont_use list", Banning cells), so timing is read again after each change.
# Instantiated cells are not affected: the clock gates stay ICGx1.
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

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

# The checks judge the database that is there, and flow-check builds it
# first. Both OpenROAD checks run in the flow's environment, so they read its
# settings and libraries. OpenSTA only warns about names that match nothing,
# so the log of check-placed is searched for them.
.PHONY: flow-check check-placed check-early check-floorplan
flow-check: place
	$(MAKE) check-placed check-early check-floorplan

check-placed:
	$(ORFS) run RUN_SCRIPT=flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed CHECK_ODB=$(PLACED_ODB)
	! grep -E "\[(WARNING|ERROR) STA-[0-9]+\] .*'.*' not found" $(FLOW_LOGS)/check_placed.log

check-early:
	signoff run signoff/xcc_engine.toml --early $(PLACED_ODB)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PLACED_ODB)

# ============================================================================
# MODEL, BENCH AND SIGN-OFF GROUPS (CI)
# ============================================================================

SIGNOFF_CONFIG := signoff/xcc_engine.toml

# The committed cases and twiddle table must equal what their generators
# write now, so a stale vector fails here rather than in the bench.
.PHONY: model-check
model-check:
	python3 model/selfcheck.py
	python3 tests/cases/gen_cases.py
	python3 tests/cases/unit/gen_fft.py --check
	python3 scripts/gen_twiddle.py --check
	git diff --exit-code -- tests/cases

.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

.PHONY: ci
ci: model-check unit signoff-function flow-check

# ============================================================================
# UNIT BENCHES
# ============================================================================

# Each bench is built with the whole RTL and the kit's cell models, which the
# clock gates need, and passes when its log has no failure and a pass line.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.v)))
UNIT_WORK    := build/unit
KIT_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_MODELS  := $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

$(UNIT_WORK)/vectors/.done: tests/cases/unit/gen_input_vectors.py
	mkdir -p $(UNIT_WORK)/vectors
	python3 $< $(UNIT_WORK)/vectors
	touch $@

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_WORK)/vectors/.done
	iverilog -g2012 -s $* -o $(UNIT_WORK)/$*.vvp tb/unit/$*.v rtl/*.v tb/models/*.v $(UNIT_MODELS)
	vvp -n $(UNIT_WORK)/$*.vvp +vectors=$(UNIT_WORK)/vectors > $(UNIT_WORK)/$*.log 2>&1
	! grep -E "FAIL|ERROR|[1-9][0-9]* failed" $(UNIT_WORK)/$*.log
	grep -E "PASS|0 failed" $(UNIT_WORK)/$*.log
