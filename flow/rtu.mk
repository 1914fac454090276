FLOW_HOME ?= /opt/orfs/flow

RTU_CONFIG := $(CURDIR)/flow/rtu/config.mk
RTU_WORK := $(CURDIR)/build/rtu
RTU_RESULTS := $(RTU_WORK)/results/asap7/rtu/base
RTU_REPORTS := $(RTU_WORK)/reports/asap7/rtu/base
# Repair may size scan flops and clock gates, in RVT only, as in the lane.
# DFFHQx4 has no scan twin, and SDFL takes the falling edge. The platform sets
# the list after the design configuration is read, so it is given here.
RTU_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* \
  SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
RTU_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RTU_CONFIG) \
  WORK_HOME=$(RTU_WORK) NUM_CORES=8 DONT_USE_CELLS='$(RTU_DONT_USE)' LANE_VIEWS=$(LANE_VIEWS)
RTU_STAGE = python3 flow/scripts/stages.py --flow "$(RTU_FLOW)" \
  --extra synth:constraints/rtu_common.sdc --extra cts:flow/scripts/post_cts.tcl --extra cts:flow/scripts/place_clock_gates.tcl \
  --extra cts:flow/scripts/split_clock_gates.tcl --extra final:flow/scripts/eco.tcl

# Lane views, each corner in a session of its own: from the routed lane for
# the top's layout, or from the placed lane for an early synthesis of the top.
LANE_VIEWS ?= $(CURDIR)/build/views
LANE_DB ?= $(CURDIR)/build/rtu_lane/results/asap7/rtu_lane/base/6_final.odb
export LANE_VIEWS

.PHONY: rtu-lane-views rtu-synth rtu-floorplan rtu-place rtu-cts rtu-grt rtu-route rtu-final rtu-report rtu-check rtu-check-fault rtu-image rtu-clean

rtu-lane-views: $(LANE_VIEWS)/rtu_lane.lef

# The views follow the content of their inputs, not their dates, since the
# stage script touches a level's outputs each time that it finds them
# current. The key file is rewritten only when the content changes.
$(LANE_VIEWS)/inputs.sha256: FORCE
	mkdir -p $(LANE_VIEWS)
	sha256sum $(LANE_DB) flow/scripts/block_views.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_VIEWS)/rtu_lane.lef: $(LANE_VIEWS)/inputs.sha256
	for corner in slow typical fast; do \
	  BLOCK_NAME=rtu_lane BLOCK_DB=$(LANE_DB) BLOCK_VIEWS=$(LANE_VIEWS) CORNER_NAME=$$corner \
	    BLOCK_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib' \
	    openroad -no_init -exit -threads 8 flow/scripts/block_views.tcl \
	    > $(LANE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(LANE_VIEWS)/$$corner.log; exit 1; }; \
	done

rtu-synth: rtu-lane-views
	$(RTU_STAGE) synth synth

rtu-floorplan: rtu-synth
	$(RTU_STAGE) floorplan floorplan

rtu-place: rtu-floorplan
	$(RTU_STAGE) place place

rtu-cts: rtu-place
	$(RTU_STAGE) cts cts

rtu-grt: rtu-cts
	$(RTU_STAGE) grt grt

rtu-route: rtu-grt
	$(RTU_STAGE) route route

rtu-final: rtu-route
	$(RTU_STAGE) final finish

rtu-report:
	$(RTU_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rtu/report.tcl RUN_LOG_NAME_STEM=rtu_report

rtu-check:
	RTU_DB=$(RTU_RESULTS)/3_place.odb openroad -no_init -exit -threads 1 scripts/top_floorplan_check.tcl

# the check must fail on a copy with one fault for each of its rules
rtu-check-fault:
	RTU_DB=$(RTU_RESULTS)/3_place.odb RTU_FAULT_DB=$(RTU_WORK)/fault.odb \
	  openroad -no_init -exit -threads 1 scripts/top_floorplan_fault.tcl
	if RTU_DB=$(RTU_WORK)/fault.odb openroad -no_init -exit -threads 1 scripts/top_floorplan_check.tcl; then \
	  echo "top floorplan check passed a faulty floorplan"; exit 1; fi

rtu-image:
	RTU_DB=$(RTU_RESULTS)/3_place.odb RTU_IMAGE=$(RTU_REPORTS)/rtu_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads 8 flow/rtu/image.tcl

rtu-clean:
	rm -rf $(RTU_WORK)

FORCE:
