# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold repair may use the HB delay cells, which the platform bars along with
# its weak xp cells. With BUFx2 alone the lane took 7,626 hold buffers after
# its tree, 1,948 of them in the 8 um beside the admission and object ports,
# where cells then filled 93 to 97% of the rows and detailed routing kept
# about 100 violations. HB4xp67 did the same work with 2,604 cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
