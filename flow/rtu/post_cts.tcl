# The delay chain and the lanes' clk-pin buffers are clock tree, not data,
# so repair must leave them alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match clock_register_delay_* [$inst getName]]
      || [string match u_lane*_clk_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
# The placement estimate put the ungated registers about 120 ps earlier than
# global routing and extraction did, and the register that it picked as the
# mean came out 90 ps late. The tree is therefore globally routed first, and
# the mean and the repairs below take its wires from that route.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 30
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# The ports' hold counts from the mean arrival, about 800 ps into the tree at
# SS, where the 5% derates alone take about 80 ps that no common path gives
# back. Hold repair needs more buffers than the default fifth of the cells.
# Hold repair may use the HB delay cells, which the platform bars along with
# its weak xp cells. In the lane they did the work of 7,626 BUFx2 hold
# buffers with 2,604 cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
