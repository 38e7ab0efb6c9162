# sebastopol_mshr: physical flow through ORFS, checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

DESIGN := sebastopol_mshr
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base

# The platform sets its own list of cells not to use, so ours goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin; the scan flops stay
# usable so that repair can size them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Fixed threads and seed, so that runs repeat. ORFS runs its steps one at a
# time: some write a second file as a side effect that a parallel make would
# look for too early, so -j1 keeps a caller's job server out of it.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	NUM_CORES=8 \
	OR_SEED=7 \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final ci ci-function ci-flow check-floorplan test-check-floorplan \
	mode-timing picture model signoff signoff-early clean-flow

# Flow stages; ORFS writes a database after each
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# CI: the bench's own tests and sign-off groups, then the flow through
# global placement with its logs, the floorplan targets and the early run
ci:
	$(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory signoff-early

# The bench, its mutants and the lock, on four cores beside the flow's eight
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-function

ci-flow:
	$(ORFS) 3_3_place_gp
	$(PYTHON) scripts/check_flow_logs.py $(LOGS)
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb

DATABASE ?= $(RESULTS)/3_place.odb
check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(DATABASE) flow/config.mk $(RESULTS)/2_floorplan.odb

test-check-floorplan:
	$(PYTHON) tests/floorplan/run.py $(DATABASE) $(RESULTS)/2_floorplan.odb $(BUILD)/check_floorplan_test

# Slow-corner timing of every mode, and a picture of the placed database
# with the congestion that global routing finds on it
MODES := func shift capture bist tap
mode-timing:
	mkdir -p $(BUILD)/timing
	for mode in $(MODES); do \
	  DATABASE=$(DATABASE) MODE=$$mode $(OPENROAD) -no_splash -threads 8 -exit flow/mode_timing.tcl \
	    > $(BUILD)/timing/$$mode.rpt || exit 1; \
	done
	grep -H "^wns\|^tns" $(BUILD)/timing/*.rpt

picture:
	mkdir -p $(BUILD)/picture
	DATABASE=$(DATABASE) OUT=$(BUILD)/picture $(OPENROAD) -no_splash -threads 8 -exit flow/congestion.tcl \
	  > $(BUILD)/picture/congestion.log
	grep -A12 "Final congestion report" $(BUILD)/picture/congestion.log
	$(PYTHON) scripts/layout_picture.py $(BUILD)/picture/routed_globally.def $(BUILD)/$(DESIGN).png \
	  $(BUILD)/picture/congestion.rpt

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sign-off of the finished layout, and the early run on the placed database
signoff: final
	signoff run signoff/$(DESIGN).toml

signoff-early:
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb --out build/flow_signoff/early -j 8

clean-flow:
	rm -rf $(BUILD)
