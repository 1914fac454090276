# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set design $::env(BLOCK_NAME)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach library $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $library]
}
read_db $::env(BLOCK_DB)

# The functional constraints, read without a driving cell on the clock port,
# which write_timing_model would count into every arc of a built tree.
set routed [expr {[file exists [file rootname $::env(BLOCK_DB)].spef]}]
set ::clock_tree_built [expr {$routed || [info exists ::env(BLOCK_TREE)]}]
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/${design}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

# a routed block by its extracted parasitics, a placed one by estimates
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef [file rootname $::env(BLOCK_DB)].spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

file mkdir $::env(BLOCK_VIEWS)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BLOCK_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$design.lef
}
