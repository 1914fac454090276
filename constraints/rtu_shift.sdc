set rtu_mode shift

# scan muxes select the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/rtu_common.sdc
