set rtu_mode bist

# Collar selects at BIST, at the top and in every lane. The BIST-active
# register of the ray store has only an inverted output, so QN is held at 0.
set_case_analysis 0 [get_pins {u_mbist/store_bist_en$*/QN}]
set_case_analysis 1 [get_pins u_lane*/bist_en]

# scan muxes and clock-gate test enables at functional
set_case_analysis 0 [get_ports scan_en]

source constraints/rtu_common.sdc
