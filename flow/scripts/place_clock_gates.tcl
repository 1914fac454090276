# Placement puts the inferred clock gates beside their enable logic, up to 18
# in a 5 um square, and their gated root nets then overflow global routing
# there. Each gate moves to the centre of the flip-flops that it clocks and is
# legalized there, ahead of the tree.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[info exists ::env(CLOCK_GATES_KEPT)] && [string match $::env(CLOCK_GATES_KEPT) [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved
}
utl::info FLW 9511 "$moved clock gates moved to the centres of their flip-flops"
detailed_placement
