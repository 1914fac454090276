set rtu_mode bist

# The collar selects are not held, as in func: they switch at the functional
# clock, so the paths from them and through both inputs of each mux are
# timed at 1.111 ns.

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_common.sdc
