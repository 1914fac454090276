# Each output port's buffer is placed at its port before repair, so that the
# long wire lies on the buffer's input, where repair sizes and buffers it.
# Left beside its driver, 397 of the 626 buffers stood more than 50 um from
# their ports (the scan_out buffers by the lanes' pins, 200 to 380 um), and
# 65 port nets broke their slew limit at SS after routing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match output* [$buffer getName]]} continue
  set box [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
if {!$moved} {
  utl::error FLW 9540 "no output port buffer found to place at its port"
}
utl::info FLW 9541 "$moved output port buffers placed at their ports"

# Repair builds a tree of buffers for each net over 16 loads. Without a
# fanout limit its slew repair strung the high-fanout selects in chains:
# after routing, the admission's deferred select reached the ray store's
# write data through eight BUFx16f of 40 to 49 loads each (700 ps at SS), and
# the step arbiter's reload select reached the admission registers through
# 18 buffers. The limit holds for this repair only: it is set after global
# placement, whose virtual repair would otherwise see it too, and the
# stage's constraints are not written out. Sign-off sets none.
set_max_fanout 16 [current_design]
