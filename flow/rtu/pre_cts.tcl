# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on the lanes' macro tree, clocked well
# ahead of the ray store's registers. Their clock pins are taken off here and
# joined to the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 9501 "[llength $::sram_clocks] SRAM clock pins held off the tree"

# inferred gates to their flip-flops; the root gates stay at the spine's centre
set ::env(CLOCK_GATES_KEPT) "u_clock_ctrl*"
source flow/scripts/place_clock_gates.tcl
