# expects rtu_mode (func, bist, shift or flow) from the mode file, after its case analysis
set_units -time ps -capacitance fF

# clk
set clock_period [expr {$rtu_mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the ray-store macros have only a typical view, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets outside the unit, by interface, and 5 ns on every port in shift
if {$rtu_mode eq "shift"} {
  set budget [dict create shader 5000 request 5000 result 5000 object 5000 control 5000]
} else {
  set budget [dict create shader 500 request 450 result 550 object 600 control 450]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# shader rays in, hit and status records out
set shader_inputs [get_ports {sh_in_valid sh_in_data[*] hit_ready}]
set shader_outputs [get_ports {sh_in_ready hit_valid hit_data[*]}]
set_input_delay {*}$outside -max [dict get $budget shader] $shader_inputs
set_input_delay {*}$outside -min 0 $shader_inputs
set_output_delay {*}$outside -max [dict get $budget shader] $shader_outputs
set_output_delay {*}$outside -min 0 $shader_outputs

# node-cache requests and intersection rays out
set request_inputs [get_ports {nc_req_ready isect_ray_ready}]
set request_outputs [get_ports {nc_req_valid nc_req_data[*] isect_ray_valid isect_ray_data[*]}]
set_input_delay {*}$outside -max [dict get $budget request] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [dict get $budget request] $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# node results in
set result_inputs [get_ports {node_res_valid node_res_data[*]}]
set result_outputs [get_ports node_res_ready]
set_input_delay {*}$outside -max [dict get $budget result] $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max [dict get $budget result] $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# object rays in
set object_inputs [get_ports {obj_ray_valid obj_ray_data[*]}]
set object_outputs [get_ports obj_ray_ready]
set_input_delay {*}$outside -max [dict get $budget object] $object_inputs
set_input_delay {*}$outside -min 0 $object_inputs
set_output_delay {*}$outside -max [dict get $budget object] $object_outputs
set_output_delay {*}$outside -min 0 $object_outputs

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [dict get $budget control] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max [dict get $budget control] $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan data into the lanes, setup only. With scan_en held at 0 in func and
# bist, every scan flip-flop of a lane takes its functional input, so a
# lane's scan_in reaches no state there; scan data is timed in shift, at the
# shift clock. In the flow's own mode scan_en is free, for hold repair of the
# shift paths, and the shift clock's setup is not at stake either. Every mode
# keeps the hold check. scripts/check_scan_inputs.tcl shows on the lane's
# netlist that each scan_in reaches only SI pins of scan flip-flops whose SE
# is scan_en.
if {$rtu_mode in {func bist flow}} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins {u_lane*/scan_in[*]}]
}
