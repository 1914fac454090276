# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# inferred gates to their flip-flops; the root gates stay at the spine's centre
set ::env(CLOCK_GATES_KEPT) "u_clock_ctrl*"
source flow/scripts/place_clock_gates.tcl

# The lanes are clocked through their root gates and then through their own
# trees. The top's registers, its inferred gates and the ray store's gate with
# its enable registers take the clock through a chain of buffers at the
# spine's centre, so that they and the store's SRAMs are balanced against the
# lanes' registers. Only the lanes' root gates and their enable registers stay
# on the root net. The lanes' registers take the clock about 460 ps at SS
# after their clk pins, and the top's own tree below the chain takes about
# 200 ps, so sixteen BUFx12f stages of about 22 ps each make up the rest.
set delay_stages 16
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set gate [$block findInst u_clock_ctrl/u_store_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 9521 "no root gate u_clock_ctrl/u_store_gate.u_icg to place the delay chain beside"
}
lassign [$gate getLocation] chain_x chain_y
set loads {}
set root_loads 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[string match u_clock_ctrl/u_lane_gate* $name] || [string match u_clock_ctrl/lane_hold* $name]} {
    incr root_loads
  } else {
    lappend loads $iterm
  }
}
if {$root_loads != 4 * 2 + 4 * 3} {
  utl::error FLW 9523 "expected 20 root-net loads (four lane gates, their enables and hold counters), found $root_loads"
}
set previous $clock_net
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_delay_$stage]
  $buffer setLocation $chain_x [expr {$chain_y + ($stage + 1) * 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_delayed_$stage]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
global_connect
detailed_placement
utl::info FLW 9522 "[llength $loads] top clock pins behind $delay_stages delay buffers"

# The tree builder builds only the nets listed: the root, the net behind the
# chain and each clock gate's output. Left to itself it buffered the chain
# again and balanced the lanes' root gates against it, which undid the chain.
set tree_nets [list [$clock_net getName] [$previous getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 9524 "clock tree on [llength $tree_nets] nets"
