# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

source [file dirname [info script]]/place_clock_gates.tcl
