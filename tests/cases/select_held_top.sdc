set rtu_mode func

# collar selects held on the ray store's register and at the lanes' pins,
# which leaves both select paths untimed
set_case_analysis 1 [get_pins {u_mbist/store_bist_en$*/QN}]
set_case_analysis 0 [get_pins u_lane*/bist_en]
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_common.sdc
