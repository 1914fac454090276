# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# inferred gates to their flip-flops; the root gates stay at the spine's centre
set ::env(CLOCK_GATES_KEPT) "u_clock_ctrl*"
source flow/scripts/place_clock_gates.tcl

# The lanes are clocked through their root gates and then through their own
# trees, which the lane views give as about 420 ps at SS. The top's registers
# and its inferred gates take the clock through a chain of buffers at the
# spine's centre, so that they are balanced against the lanes' registers.
# Nine BUFx12f stages give about 300 ps at SS, the lanes' 420 ps less the
# top's own tree below the chain.
set delay_stages 9
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set gate [$block findInst u_clock_ctrl/u_store_gate.u_icg]
if {$gate eq "NULL"} {
  utl::error FLW 9521 "no root gate u_clock_ctrl/u_store_gate.u_icg to place the delay chain beside"
}
lassign [$gate getLocation] chain_x chain_y
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match u_clock_ctrl* [[$iterm getInst] getName]]} {
    lappend loads $iterm
  }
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
