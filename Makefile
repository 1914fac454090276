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
  --extra synth:constraints/rtu_lane_common.sdc
LANE_SOURCES = $(shell python3 -c "import json; print(*json.load(open('designs/rtu_lane.json'))['files'])")
LANE_SDC = flow func bist shift

.PHONY: ci model-test function rtu-early lane-lint lane-synth lane-floorplan lane-place lane-check lane-timing lane-image lane-early

# the test command: function at both levels, the lane through placement and
# its checks, and the constraints of both levels
ci: model-test function lane-place lane-early rtu-early

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

function:
	signoff run signoff/rtu_lane.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function_rtu_lane
	signoff run signoff/rtu.toml --only lock,design,bench,mutants -j 8 --out build/signoff/function_rtu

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

include flow/rtu.mk

rtu-early: rtu-synth
	signoff run signoff/rtu.toml --early $(RTU_RESULTS)/1_2_yosys.v --out build/signoff/early_rtu
