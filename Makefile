# sebastopol_mshr: physical flow through ORFS, checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

DESIGN := sebastopol_mshr
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS := $(BUILD)/logs/asap7/$(DESIGN)/base
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/eco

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

.PHONY: synth floorplan place cts grt route final resume-cts resume-grt resume-route resume-route-cleanup resume-final eco ci ci-function ci-flow check-floorplan test-check-floorplan \
	mode-timing picture grid-trial views own-checks model signoff signoff-early clean-flow

# Flow stages; ORFS writes a database after each
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

# Detailed routing runs in two sessions: the flow's router up to pass 12,
# whose database is kept as 5_2_route_pass12.odb, then the clean-up stage
# from that copy with fewer threads (flow/route_cleanup.tcl)
route:
	$(ORFS) grt
	$(MAKE) --no-print-directory resume-route

final:
	$(ORFS) finish

# The same stages from the database that the one before saved, whatever the
# files' dates: a new checkout is newer than build/, so the targets above
# would start again from synthesis. Redo a stage when its inputs' content
# changed, not their dates.
resume-cts:
	$(ORFS) do-4_1_cts do-4_cts

resume-grt:
	$(ORFS) do-5_1_grt

# The router's passes take twelve threads: its memory is mostly the routed
# design (35 GB between passes in run 12), about 0.5 GB more a thread while a
# pass runs, and the stubborn-tiles passes that need more are the clean-up
# stage's, on four.
ROUTE_THREADS := 12
resume-route:
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pass12.odb
	$(MAKE) --no-print-directory resume-route-cleanup

resume-route-cleanup:
	test -f $(RESULTS)/5_2_route_pass12.odb
	rm -f $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_cleanup.tcl RUN_LOG_NAME_STEM=5_2_route_cleanup
	test -f $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

resume-final:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO on the routed database, finished as the flow variant "eco": the routed
# parasitics are extracted in a session of their own (flow/eco_extract.tcl),
# setup is repaired by threshold-voltage swaps that keep every wire
# (flow/eco_vt.tcl), and the flow's own fill, final report and GDS follow.
# The target fails after the GDS where the ECO's own check (setup, hold, slew
# and capacitance at both corners) failed.
eco:
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_before_eco.spef $(ECO_RESULTS)/6_final.odb \
	  $(ECO_REPORTS)/eco_check.rpt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cat $(ECO_REPORTS)/eco_check.rpt
	grep -qx PASS $(ECO_REPORTS)/eco_check.rpt

# CI: the bench's own tests and sign-off groups, then the flow through
# global placement with its logs, the floorplan targets and the early run
ci:
	$(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	$(MAKE) --no-print-directory signoff-early

# The bench, its mutants, its coverage and the lock, on four cores beside the flow's eight
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function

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

# Static drop of a grid script on a finished layout, fed at the bumps, with
# each instance's power from a sign-off run's power check
GRID ?= flow/pdn.tcl
POWER_TSV ?= build/signoff/full/power/instances.tsv
GRID_TRIAL := $(BUILD)/grid_trial
grid-trial:
	test -f $(POWER_TSV) || { echo "grid-trial: no power figures $(POWER_TSV)"; exit 1; }
	mkdir -p $(GRID_TRIAL)
	DATABASE=$(DATABASE) GRID=$(GRID) POWER=$(POWER_TSV) OUT=$(GRID_TRIAL) BUMP_PITCH=50 \
	  MACRO_ROWS_HALO_X=2 MACRO_ROWS_HALO_Y=2 $(OPENROAD) -no_splash -threads 4 -exit flow/grid_trial.tcl \
	  > $(GRID_TRIAL)/grid_trial.log
	grep "^Net\|Worstcase IR drop\|Percentage drop" $(GRID_TRIAL)/grid_trial.log

# Hand-off views of the final database: GDS, abstract, netlist, SPEF, SDC and
# a timing model per corner. Each corner gets a session of its own, because
# with both loaded the fast model takes the slow clock-to-output.
VIEWS ?= $(CURDIR)/build/views
VIEW_SDC ?= constraints/func.sdc
GDS ?= $(ECO_RESULTS)/6_final.gds
THREADS ?= 8
views: DATABASE = $(ECO_RESULTS)/6_final.odb
# A variable of the flow's settings, such as a corner's Liberty files; our
# own command-line variables are kept out of that make.
orfs_value = $(filter-out $(1):,$(shell MAKEFLAGS= $(ORFS) print-$(1)))
VIEW_SESSION = DATABASE=$(DATABASE) VIEWS=$(VIEWS) VIEW_SDC=$(VIEW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/views.tcl
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
	$(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)
views:
	test -f $(DATABASE) || { echo "views: no database $(DATABASE)"; exit 1; }
	test -f $(GDS) || { echo "views: no layout $(GDS)"; exit 1; }
	mkdir -p $(VIEWS)
	cd $(VIEWS) && rm -f $(VIEW_FILES)
	cp $(GDS) $(VIEWS)/$(DESIGN).gds
	LIBERTY="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION) > $(VIEWS)/views.log 2>&1 \
	  || { tail -20 $(VIEWS)/views.log; exit 1; }
	CORNER=slow LIBERTY="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION) > $(VIEWS)/slow.log 2>&1 \
	  || { tail -20 $(VIEWS)/slow.log; exit 1; }
	CORNER=fast LIBERTY="$(call orfs_value,FAST_LIB_FILES)" $(VIEW_SESSION) > $(VIEWS)/fast.log 2>&1 \
	  || { tail -20 $(VIEWS)/fast.log; exit 1; }
	for mode in $(MODES); do \
	  MODE=$$mode LIBERTY="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION) > $(VIEWS)/$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	cd $(VIEWS) && for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view was not written"; exit 1; }; \
	done
	ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES))

# The project's own checks on a database from the clock tree on: scan shift
# through every chain, the four-state reset, the SLVT share, and utilization
# and aspect of the placed design
OWN := $(CURDIR)/build/own_checks
own-checks: SHELL := /bin/bash
own-checks: .SHELLFLAGS := -o pipefail -c
own-checks:
	mkdir -p $(OWN)
	$(PYTHON) scripts/scan_shift.py $(DATABASE) --work $(OWN)/scan_shift 2>&1 | tee $(OWN)/scan_shift.log
	$(PYTHON) scripts/xprop_reset.py --netlist $(DATABASE) --work $(OWN)/xprop 2>&1 | tee $(OWN)/xprop.log
	$(PYTHON) scripts/vt_share.py $(DATABASE) --work $(OWN)/vt_share 2>&1 | tee $(OWN)/vt_share.log
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(DATABASE) flow/config.mk $(RESULTS)/2_floorplan.odb \
	  2>&1 | tee $(OWN)/floorplan.log

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sign-off from a clean checkout: the flow to the routed database, the ECO,
# the command on the ECO's result and the project's own checks on it. The
# command and the checks run also when the ECO's own check or the command
# fails, and the target fails with any of the three. SIGNOFF_ARGS passes
# options to the command, such as --release or --record.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco; eco=$$?; \
	  test -f $(ECO_RESULTS)/6_final.odb || exit 1; \
	  signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory own-checks DATABASE=$(ECO_RESULTS)/6_final.odb; own=$$?; \
	  echo "signoff: eco $$eco, signoff run $$status, own checks $$own"; \
	  test $$eco -eq 0 -a $$status -eq 0 -a $$own -eq 0

# The early run on the placed database
signoff-early:
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_3_place_gp.odb --out build/flow_signoff/early -j 8

clean-flow:
	rm -rf $(BUILD)
