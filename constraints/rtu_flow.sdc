set rtu_mode flow

source constraints/rtu_common.sdc

# scan_en is left free so that hold repair sees the shift paths. It changes
# only in shift, so it keeps the shift budget (5 ns outside of 10 ns) over
# nine functional cycles instead of one.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

# The object port's inputs keep 50 ps more for hold in the flow than sign-off
# asks. Their landing registers stand at the die's edge on the far leaves of
# the ungated branch, whose wires extract later than global routing estimates
# them. In the fourth pass, hold from obj_ray_data read +10.0 ps after global
# routing and -39.9 ps in sign-off at SS, with no hold buffer on the path.
# The ECO times extracted wires, so it sets rtu_extracted and drops the
# margin. With it, the ECO took the landing registers' hold at FF for
# -28.9 ps where sign-off's constraints give them +21 ps.
if {![info exists ::rtu_extracted]} {
  set_input_delay {*}$outside -min -50 $object_inputs
}

# The scan ports keep margin in the flow for the lanes' abstract. In the
# twelfth pass, flat timing found scan_out setup down to -12.3 ps where the
# top's own run on the lanes' views found -0.1 ps at worst, and hold from
# scan_in into a lane's SI pin at -0.9 ps where that run found +5.8 ps at
# worst. The flow and the ECO therefore time scan_out with 20 ps more of
# output delay, and scan_in with 10 ps less of minimum input delay, than
# sign-off.
set_output_delay {*}$outside -max [expr {[dict get $budget control] + 20}] [get_ports {scan_out[*]}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
