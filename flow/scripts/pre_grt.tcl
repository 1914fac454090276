# The platform keeps 25% of every layer back. With it the lane's pin edge was
# 210 tracks short, at most 7 in a tile, where the ports' landing registers
# meet the buffers toward the core, so 20% is kept back instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
