set rtu_mode flow

source constraints/rtu_common.sdc

# scan_en is left free so that hold repair sees the shift paths. It changes
# only in shift, so it keeps the shift budget (5 ns outside of 10 ns) over
# nine functional cycles instead of one.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
