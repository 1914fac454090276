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
set view $::env(BLOCK_VIEWS)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The top's flow reads a copy without the input limits below. With them, the
# placer's virtual repair buffered some 4,000 nets more at the top, and
# global placement diverged (GPL-0305). Sign-off reads the limited views.
file copy -force $view $::env(BLOCK_VIEWS)/${design}_${corner}_flow.lib

# The model's setup, hold and clock-to-output figures hold only for the input
# ramps that the block was timed with: a BUFx2 on each data input and an
# ideal clock. write_timing_model gives the inputs no slew limit, so a top
# that drove a lane input with 990 ps of ramp passed its own checks, and the
# hold buffer at that pin then took 405 ps instead of 108. Each input is
# therefore limited, the clock to the register clock pins' 60 ps and the data
# inputs to 80 ps, where the HB4xp67 at a pin is within about 20 ps of its
# delay at the ramps that the block was timed with.
set clock_limit 60
set data_limit 80
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set limited {}
set pin ""
set inputs 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin eq ""} {
      utl::error FLW 9531 "views: an input direction in $view outside a pin"
    }
    set limit [expr {$pin eq "clk" ? $clock_limit : $data_limit}]
    lappend limited "${indent}max_transition : $limit;"
    incr inputs
    set pin ""
  }
}
if {$inputs == 0} {
  utl::error FLW 9532 "views: no input pin found in $view"
}
set channel [open $view w]
puts -nonewline $channel [join $limited \n]
close $channel
utl::info FLW 9533 "views: $inputs inputs of $view limited to $data_limit ps, clk to $clock_limit ps"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$design.lef
}
