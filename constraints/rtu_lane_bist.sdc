set clock_period 1111

# The collar select is not held, as in func: the BIST-active register
# switches the collar muxes at the functional clock, so the paths through
# both inputs of each mux and from the select are timed at 1.111 ns.

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_lane_common.sdc
