# The platform keeps 25% of every layer back. With it the lane's pin edge was
# 210 tracks short, at most 7 in a tile, where the ports' landing registers
# meet the buffers toward the core. At 20% global routing needed all 30 of
# its extra iterations, and rerouting after repair did not end in 40
# minutes, so 15% is kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# hold repair may use the HB delay cells, as after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# setup repaired to 30 ps, as after the tree (flow/scripts/pre_cts.tcl)
set ::env(SETUP_SLACK_MARGIN) 30
