set clock_period 1111

# collar select held at its port, which leaves the port untimed
set_case_analysis 0 [get_ports bist_en]
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_lane_common.sdc
