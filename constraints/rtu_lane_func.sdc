set clock_period 1111

# The collar select is not held. The lane registers bist_en into its
# BIST-active register, which switches the collar muxes at the functional
# clock on the edge that brings the first BIST operation, so the port, the
# register and the paths through both inputs of each mux are all timed at
# 1.111 ns. This mode therefore times the same paths as bist.

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_lane_common.sdc
