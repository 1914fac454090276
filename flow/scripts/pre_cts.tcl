# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# Once the tree is built, setup is repaired to 30 ps, for the repair after
# the tree and after global routing. In the sixth pass, with 5 ps, the
# flow's estimate after global routing read +9.0 ps, and sign-off on
# extracted wires at SS -15.7 ps on the split gates' enables. The floorplan
# stage's sizing keeps the configuration's 5 ps, since it times ideal
# clocks.
set ::env(SETUP_SLACK_MARGIN) 30

# In the fifth pass the tree builder gave each of the 207 inferred gates a
# subtree of its own and balanced them on its own estimate. On extracted
# wires at SS the registers then took the clock from 390 to 534 ps, and the
# worst setup path was captured behind a gate about 100 ps ahead of its
# launch. Each gate is now an ICGx5 that drives at most 16 flip-flops within
# 20 um, and the ungated flip-flops sit in such groups behind a BUFx4f, so
# the tree is built on clk alone with one cell below it on every branch.
# With ICGx4 gates, groups bounded by count alone spanned up to 71 um and
# their clock pins took up to 126 ps of ramp at SS on placement estimates;
# bounded to 20 um, up to 77 ps. Groups of 12 within 15 um took 4,411 clones
# whose enables left setup at -30.5 ps after repair, against +1.3 ps.
source [file dirname [info script]]/split_clock_gates.tcl
set block [ord::get_db_block]
set span [expr {20 * [$block getDbUnitsPerMicron]}]
set clones [split_clock_gates ICGx5_ASAP7_75t_R 16 "" $span]
set clock_net [[$block findBTerm clk] getNet]
lassign [group_free_registers $clock_net BUFx4f_ASAP7_75t_R 16 $span] free groups
if {!$groups} {
  utl::error FLW 9529 "no ungated flip-flop on the clock net"
}
utl::info FLW 9528 "$clones clock-gate clones added, $free ungated flip-flops in $groups groups"

# Each SRAM's clock pin, 25 fF, takes a BUFx12f of its own just outside the
# macro. On a leaf net of the tree beside 14 buffers it took 128 ps of ramp.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_buffers 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set pin [$sram findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    utl::error FLW 9530 "[$sram getName] has no clk pin on the clock net"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set gap [expr {2 * $row_height}]
  set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set x [lindex [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}] $pin_x $pin_x] $side]
  set y [lindex [list $pin_y $pin_y [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]] $side]
  set buffer [odb::dbInst_create $block $buffer_master "[$sram getName]_clk_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create $block "[$sram getName]_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr sram_buffers
}
if {$sram_buffers != 3} {
  utl::error FLW 9531 "expected three SRAMs to buffer the clock pins of, found $sram_buffers"
}

source [file dirname [info script]]/place_clock_gates.tcl

# The clones share their gate's test-enable net. In the sixth pass repair
# buffered those nets on estimated wires to up to 105 loads on one BUFx24,
# and on extracted wires at SS 249 of their pins took up to 0.540 ns of ramp
# against 0.32 ns, where the placement estimate read 140 ps. Each net is now
# split in groups of at most 16 gates within 20 um behind a BUFx4 of its
# own, placed once the gates have moved.
source [file dirname [info script]]/group_test_enables.tcl
lassign [group_test_enables BUFx4_ASAP7_75t_R 16 $span] se_nets se_buffers
if {!$se_buffers} {
  utl::error FLW 9543 "no test-enable net of the clock gates was split"
}
utl::info FLW 9544 "$se_nets test-enable nets split behind $se_buffers buffers"
detailed_placement
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$clock_net getName]]]
