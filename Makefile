FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# lane flow, at a fixed thread count so that runs repeat exactly
LANE_WORK = $(CURDIR)/build/rtu_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/rtu_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/rtu_lane/base
# Repair may size scan flops and clock gates, in RVT only. DFFHQx4 has no scan
# twin, and SDFL takes the falling edge.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* \
  SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rtu_lane/config.mk WORK_HOME=$(LANE_WORK) \
  NUM_CORES=8 DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_STAGE = python3 flow/scripts/stages.py --flow "$(LANE_FLOW)" \
  --extra synth:constraints/rtu_lane_common.sdc --extra cts:flow/scripts/place_clock_gates.tcl \
  --extra cts:flow/scripts/split_clock_gates.tcl --extra cts:flow/scripts/group_test_enables.tcl \
  --extra final:flow/scripts/eco_hook.tcl --extra final:flow/scripts/eco.tcl
LANE_SOURCES = $(shell python3 -c "import json; print(*json.load(open('designs/rtu_lane.json'))['files'])")
LANE_SDC = flow func bist shift

.PHONY: ci ci-function ci-lane ci-model model-test function rtu-early scan-flush-lane scan-flush-top four-state script-tests \
  slvt-share flat-timing idle-power own-faults scan-inputs select-timing select-timing-fault signoff lane-signoff rtu-signoff own-checks lane-lint lane-synth lane-floorplan lane-place lane-check lane-timing lane-image lane-early \
  lane-cts lane-grt lane-route lane-final lane-views early-checks late-checks idle-power-bench

# The test command: function at both levels, the lane through placement and
# its checks, and the constraints of both levels. Three groups run side by
# side, since none reads what another writes: the sign-off runs of
# function, the lane's flow with what reads its placement, and the model and
# four-state runs.
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-lane ci-model

ci-function: function

ci-lane:
	$(MAKE) --no-print-directory -j1 lane-place
	$(MAKE) --no-print-directory -j3 lane-early rtu-early scan-flush-lane
	$(MAKE) --no-print-directory select-timing select-timing-fault SELECT_TOP_STAGE=1_synth $(EARLY_VIEWS)
	$(MAKE) --no-print-directory script-tests

ci-model: model-test four-state

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

function:
	signoff run signoff/rtu_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function_rtu_lane
	signoff run signoff/rtu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function_rtu

lane-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rtu_lane flow/rtu_lane/lint.vlt $(LANE_SOURCES) tb/rtu_fault_pkg.sv tb/macros/fakeram7_64x256.sv

lane-synth: lane-lint
	$(LANE_STAGE) synth synth

lane-floorplan: lane-synth
	$(LANE_STAGE) floorplan floorplan

# The checks on constraints, macros and supplies stop the flow right after
# global placement, ahead of repair and detailed placement.
lane-place: lane-floorplan
	$(LANE_STAGE) place $(LANE_RESULTS)/3_3_place_gp.odb
	for sdc in $(LANE_SDC); do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_lane_placed.tcl RUN_LOG_NAME_STEM=3_3_check_$$sdc \
	    CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/rtu_lane_$$sdc.sdc || exit 1; \
	done
	$(LANE_STAGE) place place
	$(MAKE) --no-print-directory lane-check

lane-cts: lane-place
	$(LANE_STAGE) cts cts

lane-grt: lane-cts
	$(LANE_STAGE) grt grt

lane-route: lane-grt
	$(LANE_STAGE) route route

lane-final: lane-route
	$(LANE_STAGE) final finish

# the lane's hand-off views for the top, from its routed database
lane-views: lane-final
	$(MAKE) --no-print-directory rtu-lane-views

lane-check:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_lane_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_DB=$(LANE_RESULTS)/3_place.odb START_DB=$(LANE_RESULTS)/1_synth.odb

lane-timing:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_lane_timing.tcl RUN_LOG_NAME_STEM=3_3_timing \
	  REPORT_DB=3_3_place_gp.odb

lane-image:
	openroad -python -exit flow/scripts/layout_image.py $(LANE_RESULTS)/3_place.odb $(LANE_REPORTS)/3_place.png

lane-early:
	signoff run signoff/rtu_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_rtu_lane

# Scan flush through every chain, from the placed or routed database, which
# the check reads as a copy because the flow rewrites its results.
SCAN_STAGE ?= 3_place

scan-flush-lane:
	mkdir -p build/scan/lane
	cp $(LANE_RESULTS)/$(SCAN_STAGE).odb build/scan/lane/rtu_lane.odb
	cp $(LANE_RESULTS)/scan_chains.txt build/scan/lane/
	python3 scripts/scan_flush.py build/scan/lane/rtu_lane.odb --work build/scan/flush_lane

scan-flush-top: scan-flush-lane
	mkdir -p build/scan/top
	cp $(RTU_RESULTS)/$(SCAN_STAGE).odb build/scan/top/rtu.odb
	cp $(RTU_RESULTS)/scan_chains.txt build/scan/top/
	python3 scripts/scan_flush.py build/scan/top/rtu.odb --lane build/scan/lane/rtu_lane.odb --work build/scan/flush_top

# BIST selects and the paths into and out of them timed at the functional
# clock in func and bist, on the placed or routed lane and the synthesized or
# routed top
SELECT_TOP_STAGE ?= 6_final
SELECT_LANE = $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_select_timing.tcl SELECT_LEVEL=lane \
  CHECK_DB=$(LANE_RESULTS)/$(SCAN_STAGE).odb
SELECT_TOP = $(RTU_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_select_timing.tcl SELECT_LEVEL=top \
  CHECK_DB=$(RTU_RESULTS)/$(SELECT_TOP_STAGE).odb

select-timing:
	for mode in func bist; do \
	  $(SELECT_LANE) RUN_LOG_NAME_STEM=select_$$mode CHECK_SDC=constraints/rtu_lane_$$mode.sdc || exit 1; \
	  $(SELECT_TOP) RUN_LOG_NAME_STEM=select_$$mode CHECK_SDC=constraints/rtu_$$mode.sdc || exit 1; \
	done

# the check must fail with the selects held by case analysis
select-timing-fault:
	if $(SELECT_LANE) RUN_LOG_NAME_STEM=select_fault CHECK_SDC=tests/cases/select_held_lane.sdc; then \
	  echo "select timing passed a lane with its select held"; exit 1; fi
	if $(SELECT_TOP) RUN_LOG_NAME_STEM=select_fault CHECK_SDC=tests/cases/select_held_top.sdc; then \
	  echo "select timing passed a top with its selects held"; exit 1; fi

# scan data reaches only scan inputs of flip-flops on scan_en, for the top's
# setup-only false path from scan_in into the lanes outside shift
scan-inputs:
	SCAN_INPUTS_DB=$(LANE_RESULTS)/$(SCAN_STAGE).odb openroad -no_init -exit -threads 1 scripts/check_scan_inputs.tcl

# no control output unknown after the shortest reset, in a four-state run
four-state:
	python3 scripts/four_state_reset.py --work build/scan/four_state

# each of the project's own checks fails on its bad inputs
script-tests: scan-flush-lane
	SCAN_FLUSH_LANE=$(CURDIR)/build/scan/lane/rtu_lane.odb python3 -m pytest -q -p no:cacheprovider tests

include flow/rtu.mk
include flow/checks.mk

# SLVT share of each level, at most 25% of its cells
slvt-share:
	SLVT_INPUTS="$(LANE_RESULTS)/6_final.odb $(RTU_RESULTS)/6_final.odb" openroad -no_init -exit -threads 1 scripts/slvt_share.tcl

# timing across both levels, flat, with each lane's parasitics at its
# instance, one session for each mode and corner
flat-timing:
	sta -no_init -exit -threads 4 scripts/flat_timing.tcl

# standard-cell power while idle against the sustained workload
idle-power:
	python3 scripts/idle_power.py

# the idle-power bench alone, from both final netlists, kept while they stay
# the same
idle-power-bench:
	python3 scripts/idle_power.py --bench-only

# each of the checks above fails on its bad inputs
own-faults:
	scripts/check_faults.sh all

include flow/handoff.mk

# Both levels rebuilt to GDS, the sign-off command at both levels, and the
# project's own checks. Every part runs, and the target fails if any fails.
# The lane's sign-off runs beside the top's build, which needs only the
# lane's views. The top's sign-off starts once the lane's has ended, since
# its levels check reads the lane's report, and the two together need more
# memory than the machine has. Beside it run the own checks that read no
# sign-off parasitics and need little memory; flat timing and idle power,
# which read the parasitics of both sign-off runs, come last, side by side,
# and then the hand-off, whose tables read both sign-off reports.
# The idle-power bench's build (12 GB) runs with them, not beside the top's
# sign-off, whose mutant proofs take 14 GB: together with the rest of that
# run they were more than the machine has.
# Each sign-off writes to a log of its own. The top's flow runs without a
# make job server, so that its stages run as they do alone.
SIGNOFF_JOBS ?= 4
RTU_SIGNOFF_JOBS ?= 10

# Sub-makes are called by name here, not through $(MAKE), so that make -n
# signoff prints the recipe and runs none of it. The sign-off runs are
# called directly, without the view targets, which would touch the views
# that the top's flow and the hand-off are reading.
SIGNOFF_MAKE = make --no-print-directory

signoff:
	$(SIGNOFF_MAKE) lane-views
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/rtu_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rtu_lane \
	  > build/signoff/lane_signoff.log 2>&1 & lane=$$!; \
	top=0; $(SIGNOFF_MAKE) rtu-views || { status=1; top=1; }; \
	wait $$lane || { status=1; tail -40 build/signoff/lane_signoff.log; }; \
	if [ $$top = 0 ]; then \
	  signoff run signoff/rtu.toml -j $(RTU_SIGNOFF_JOBS) --out build/signoff/rtu \
	    > build/signoff/rtu_signoff.log 2>&1 & rtu=$$!; \
	  $(SIGNOFF_MAKE) -k early-checks SCAN_STAGE=6_final || status=1; \
	  wait $$rtu || { status=1; tail -40 build/signoff/rtu_signoff.log; }; \
	else \
	  echo "signoff: the top's build failed, so its sign-off did not run"; \
	  $(SIGNOFF_MAKE) -k early-checks SCAN_STAGE=6_final || status=1; \
	fi; \
	$(SIGNOFF_MAKE) -k -j2 late-checks || status=1; \
	$(SIGNOFF_MAKE) handoff || status=1; \
	exit $$status

lane-signoff: lane-views
	signoff run signoff/rtu_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rtu_lane

rtu-signoff: rtu-views
	signoff run signoff/rtu.toml -j $(RTU_SIGNOFF_JOBS) --out build/signoff/rtu

own-checks: early-checks late-checks

# the own checks that read no sign-off parasitics
early-checks: lane-check rtu-check four-state scan-inputs scan-flush-top slvt-share collar-levels select-timing

# the own checks that read the parasitics of both sign-off runs
late-checks: flat-timing idle-power

# the top's constraints on its synthesis, with views of the placed lane
EARLY_VIEWS = LANE_VIEWS=$(CURDIR)/build/rtu_lane_views LANE_DB=$(LANE_RESULTS)/3_place.odb

rtu-early:
	$(MAKE) --no-print-directory rtu-synth $(EARLY_VIEWS)
	signoff run signoff/rtu.toml --early $(RTU_RESULTS)/1_2_yosys.v --out build/signoff/early_rtu
