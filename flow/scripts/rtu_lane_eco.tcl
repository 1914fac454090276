# The lane's ECO, the same stage as the top's (flow/scripts/eco.tcl). Its
# incremental global route needs the layers and the adjustment of the lane's
# own global route, which the lane's configuration gives as its routing
# layers and flow/scripts/pre_grt.tcl as 15%. The tree is routed on the
# signal layers.
set ::env(SIGNAL_LAYERS) $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::env(CLOCK_LAYERS) $::env(SIGNAL_LAYERS)
set ::env(LAYER_ADJUSTMENT) 0.15
# SRAM enable pins whose collar synthesis merged into the functional enable
# over two levels; the first routed round (round 2) makes them one
# (flow/scripts/eco.tcl).
set ::env(COLLAR_PINS) {u_stack.u_ram/we_in u_trail.u_ram/we_in u_ray.u_ram/we_in}
source [file dirname [info script]]/eco_hook.tcl
