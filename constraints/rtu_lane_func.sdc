set clock_period 1111

# collar selects at functional
set_case_analysis 0 [get_ports bist_en]

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_lane_common.sdc
