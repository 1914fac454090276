set rtu_mode func

# The collar selects are not held. The ray store's BIST-active register in
# u_mbist and the lanes' BIST-active registers, loaded from u_mbist's
# lane_bist_en register, switch the collar muxes at the functional clock on
# the edge that brings the first BIST operation. The selects, the paths into
# them and the paths through both inputs of each mux are therefore timed at
# 1.111 ns, and this mode times the same paths as bist.

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_common.sdc
