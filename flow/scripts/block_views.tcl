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

# write_timing_model gives each output one clock-to-output table, from the
# latest arrival. The fast view serves hold at the level above, so its
# tables are moved to the earliest arrival: on the lane's hit_t[25] the
# latest was 13 ps after the earliest at FF, and the top, reading the latest,
# passed hold by 8 ps where flat timing missed by 6. The model is written
# without derates, so the arrivals are read without them too.
set earlier {}
if {$corner eq "fast"} {
  unset_timing_derate
  foreach port [get_ports -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set latest [get_property $pin arrival_max_$edge]
      set earliest [get_property $pin arrival_min_$edge]
      if {$latest eq "" || $earliest eq "" || $latest < $earliest} continue
      dict set earlier [get_full_name $port] $edge [expr {$latest - $earliest}]
    }
  }
  if {![dict size $earlier]} {
    utl::error FLW 9536 "views: no output arrival found in the fast corner"
  }
}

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
set output ""
set table ""
set inputs 0
set moved 0
foreach line $lines {
  if {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent numbers]} {
    set shift [dict get $earlier $output $table]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $shift}]}] ,]
    set line "${indent}values(\"$numbers\");"
    set table ""
    incr moved
  }
  lappend limited $line
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set output [expr {[dict exists $earlier $name] ? $name : ""}]
  } elseif {$output ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table [expr {[dict exists $earlier $output $edge] ? $edge : ""}]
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
if {$corner eq "fast" && $moved == 0} {
  utl::error FLW 9537 "views: no clock-to-output table of $view moved to the earliest arrival"
}
set channel [open $view w]
puts -nonewline $channel [join $limited \n]
close $channel
utl::info FLW 9533 "views: $inputs inputs of $view limited to $data_limit ps, clk to $clock_limit ps, $moved clock-to-output tables moved to the earliest arrival"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BLOCK_VIEWS)/$design.lef
}
