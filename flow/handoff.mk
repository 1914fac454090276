# hand-off of both levels to chip integration
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_TABLES ?= scripts/handoff_tables.py
HANDOFF_LEVELS = rtu_lane:$(LANE_RESULTS) rtu:$(RTU_RESULTS)

.PHONY: views handoff rtu-views

views: lane-views rtu-views
	$(MAKE) --no-print-directory handoff

# the top's own views, each corner in a session of its own
$(HANDOFF_WORK)/rtu_inputs.sha256: FORCE
	mkdir -p $(HANDOFF_WORK)
	sha256sum $(RTU_RESULTS)/6_final.odb flow/scripts/block_views.tcl \
	  $(LANE_VIEWS)/rtu_lane_slow.lib $(LANE_VIEWS)/rtu_lane_typical.lib $(LANE_VIEWS)/rtu_lane_fast.lib > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The top has no parent flow, so the copies without input limits that the
# script also writes are removed. A failed corner removes the LEF, which
# stands for all three corners in make.
$(HANDOFF_WORK)/rtu.lef: $(HANDOFF_WORK)/rtu_inputs.sha256
	for corner in slow typical fast; do \
	  BLOCK_NAME=rtu BLOCK_DB=$(RTU_RESULTS)/6_final.odb BLOCK_VIEWS=$(abspath $(HANDOFF_WORK)) CORNER_NAME=$$corner \
	    BLOCK_LIBS='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/rtu_lane_CORNER.lib' \
	    openroad -no_init -exit -threads 4 flow/scripts/block_views.tcl \
	    > $(HANDOFF_WORK)/rtu_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/rtu_$$corner.log; rm -f $@; exit 1; }; \
	  rm -f $(HANDOFF_WORK)/rtu_$${corner}_flow.lib; \
	done

rtu-views: rtu-final
	$(MAKE) --no-print-directory $(HANDOFF_WORK)/rtu.lef

# The folder is made afresh around the top's views, which take minutes. The
# views must come from the routed databases as they are now.
handoff:
	mkdir -p $(HANDOFF)
	rm -f $(addprefix $(HANDOFF)/*.,gds lef lib v spef csv log sha256)
	rm -rf $(HANDOFF)/constraints $(HANDOFF_WORK)/readback $(HANDOFF_WORK)/tables \
	  $(HANDOFF_WORK)/*.reference $(HANDOFF_WORK)/*_reference.log
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)/readback $(HANDOFF_WORK)/tables
	sha256sum --quiet --check $(LANE_VIEWS)/inputs.sha256 $(HANDOFF_WORK)/rtu_inputs.sha256

	# pins and die of each routed level
	for level in $(HANDOFF_LEVELS); do \
	  HANDOFF_DB=$${level#*:}/6_final.odb HANDOFF_REFERENCE=$(HANDOFF_WORK)/$${level%%:*}.reference \
	    openroad -no_init -exit -threads 1 scripts/handoff_reference.tcl > $(HANDOFF_WORK)/$${level%%:*}_reference.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$${level%%:*}_reference.log; exit 1; }; \
	done

	# layout, netlists and parasitics
	for level in $(HANDOFF_LEVELS); do \
	  for kind in gds v spef; do cp $${level#*:}/6_final.$$kind $(HANDOFF)/$${level%%:*}.$$kind || exit 1; done; \
	done

	# abstracts and timing models
	cp $(LANE_VIEWS)/rtu_lane.lef $(HANDOFF_WORK)/rtu.lef $(HANDOFF)/
	for corner in slow typical fast; do \
	  python3 scripts/handoff_copy_liberty.py $(LANE_VIEWS)/rtu_lane_$$corner.lib $(HANDOFF)/rtu_lane_$$corner.lib \
	    --reference $(HANDOFF_WORK)/rtu_lane.reference || exit 1; \
	  python3 scripts/handoff_copy_liberty.py $(HANDOFF_WORK)/rtu_$$corner.lib $(HANDOFF)/rtu_$$corner.lib \
	    --reference $(HANDOFF_WORK)/rtu.reference || exit 1; \
	done

	# constraints by mode, with the files that they source
	cp $(foreach level,rtu_lane rtu,$(foreach mode,func bist shift common,constraints/$(level)_$(mode).sdc)) \
	  $(HANDOFF)/constraints/

	# budgets and the BIST map, whose sessions stay in the work folder
	python3 $(HANDOFF_TABLES) --out $(HANDOFF_WORK)/tables
	cp $(HANDOFF_WORK)/tables/budgets.csv $(HANDOFF_WORK)/tables/bist_map.csv $(HANDOFF)/

	python3 scripts/handoff_readback.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/readback \
	  --level rtu_lane=$(HANDOFF_WORK)/rtu_lane.reference --level rtu=$(HANDOFF_WORK)/rtu.reference

	python3 scripts/handoff_manifest.py --folder $(HANDOFF) \
	  --flow rtu_lane=$(LANE_RESULTS) --flow rtu=$(RTU_RESULTS) \
	  --views rtu_lane=$(LANE_VIEWS)/inputs.sha256 --views rtu=$(HANDOFF_WORK)/rtu_inputs.sha256
