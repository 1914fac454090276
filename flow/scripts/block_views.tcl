# Views of the lane from its placed database, for the top until the lane's own
# routed abstract is there. Each corner is written in a session of its own,
# because with several corners loaded every view gets the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(LANE_DB)

# The lane's functional constraints, read without a driving cell on the clock
# port, which write_timing_model would count into every arc of a built tree.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/rtu_lane_func.sdc
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(LANE_VIEWS)
write_timing_model -library_name rtu_lane_$corner -cell_name rtu_lane $::env(LANE_VIEWS)/rtu_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/rtu_lane.lef
}
