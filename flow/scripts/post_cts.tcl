# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
