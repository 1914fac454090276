# hand-off views of both levels: GDS, LEF, Liberty at three corners,
# netlists, SPEF and constraints
HANDOFF ?= build/handoff

.PHONY: views handoff rtu-views

views: lane-views rtu-views
	$(MAKE) --no-print-directory handoff

# the top's own views, each corner in a session of its own
$(HANDOFF)/rtu_inputs.sha256: FORCE
	mkdir -p $(HANDOFF)
	sha256sum $(RTU_RESULTS)/6_final.odb flow/scripts/block_views.tcl \
	  $(LANE_VIEWS)/rtu_lane_slow.lib $(LANE_VIEWS)/rtu_lane_typical.lib $(LANE_VIEWS)/rtu_lane_fast.lib > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/rtu.lef: $(HANDOFF)/rtu_inputs.sha256
	for corner in slow typical fast; do \
	  BLOCK_NAME=rtu BLOCK_DB=$(RTU_RESULTS)/6_final.odb BLOCK_VIEWS=$(CURDIR)/$(HANDOFF) CORNER_NAME=$$corner \
	    BLOCK_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_CORNER.lib' \
	    openroad -no_init -exit -threads 8 flow/scripts/block_views.tcl \
	    > $(HANDOFF)/rtu_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/rtu_$$corner.log; exit 1; }; \
	done

rtu-views: rtu-final
	$(MAKE) --no-print-directory $(HANDOFF)/rtu.lef

handoff:
	mkdir -p $(HANDOFF)
	cp $(LANE_VIEWS)/rtu_lane.lef $(LANE_VIEWS)/rtu_lane_slow.lib $(LANE_VIEWS)/rtu_lane_typical.lib $(LANE_VIEWS)/rtu_lane_fast.lib $(HANDOFF)/
	for level in rtu_lane:$(LANE_RESULTS) rtu:$(RTU_RESULTS); do \
	  for kind in gds v spef; do cp $${level#*:}/6_final.$$kind $(HANDOFF)/$${level%%:*}.$$kind || exit 1; done; \
	done
	cp constraints/*.sdc $(HANDOFF)/
