# Setup repair on the legal placement, so that the clock tree starts from
# closed paths, then legalization for the buffers and sizes that it changed.
# Without it the placed top misses by half a period on buffer chains that
# repair_design strings along high-fanout enables.
log_cmd estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
log_cmd estimate_parasitics -placement
