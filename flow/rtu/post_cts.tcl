# The tree builder gives a band with few loads a shallower tree: behind the
# register chain the north and south bands, with 5 and 15 loads, took two
# levels where a middle band with 57 took three, and their registers took
# the clock about 40 ps ahead of the middle band's. With four bands every
# band behind the register chain took two levels and those behind the gates
# three, and hold repair then met 1,951 endpoints and left global routing
# congested (GRT-0232). Each band's tree is therefore padded at its trunk's
# end with BUFx12f stages to the level count of the deepest band behind
# either chain, so that every branch has the same number of stages and the
# two chains keep the balance that their own stage counts give. The pads
# are inserted through the resizer, since buffers made in the database here
# left the parasitics estimate out of step, and repair stopped with
# EST-0104.
proc tree_levels {net} {
  set levels 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_free_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set levels [expr {max($levels, [tree_levels $output] + 1)}]
  }
  return $levels
}
set block [ord::get_db_block]
set ends {}
foreach trunk {clock_trunked clock_register_trunked} {
  set found {}
  set last 0
  foreach net [$block getNets] {
    if {[regexp "^${trunk}_(south|lower|upper|north)_(\[0-9\]+)\$" [$net getName]]} {
      lappend found $net
      set last [expr {max($last, [lindex [split [$net getName] _] end])}]
    }
  }
  set found [lmap net $found {expr {[string match *_$last [$net getName]] ? $net : [continue]}}]
  if {![llength $found]} {
    utl::error FLW 9543 "no trunk end named ${trunk}_BAND_N to pad"
  }
  set ends [concat $ends $found]
}
set deepest [tcl::mathfunc::max {*}[lmap net $ends {tree_levels $net}]]
set micron [$block getDbUnitsPerMicron]
foreach net $ends {
  set levels [tree_levels $net]
  set name [$net getName]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [[$driver getInst] getLocation] x y
  for {set pad 0} {$pad < $deepest - $levels} {incr pad} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + ($pad + 1) * 0.27}]] \
      -buffer_name ${name}_pad$pad -net_name ${name}_padded$pad
    set net [[$block findITerm [lindex $loads 0]] getNet]
  }
  utl::info FLW 9542 "$name: tree of $levels levels padded to $deepest"
}
detailed_placement

# The delay chain, the trunks and the lanes' clk-pin buffers are clock tree, not data,
# so repair must leave them alone. The trunks and pads get their supplies
# first, since global_connect skips a cell that is held: in the twelfth
# pass's trial their 37 supply pins stayed on no net, and sign-off's IR
# check could not count their current.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match clock_register_delay_* [$inst getName]]
      || [string match clock_trunk* [$inst getName]] || [string match clock_register_trunk* [$inst getName]]
      || [string match u_lane*_clk_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before timing repair.
# The placement estimate put the ungated registers about 120 ps earlier than
# global routing and extraction did, and the register that it picked as the
# mean came out 90 ps late. The tree is therefore globally routed first, and
# the mean and the repairs below take its wires from that route.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -congestion_iterations 30
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# The ports' hold counts from the mean arrival, about 800 ps into the tree at
# SS, where the 5% derates alone take about 80 ps that no common path gives
# back. Hold repair needs more buffers than the default fifth of the cells.
# Hold repair may use the HB delay cells, which the platform bars along with
# its weak xp cells. In the lane they did the work of 7,626 BUFx2 hold
# buffers with 2,604 cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
