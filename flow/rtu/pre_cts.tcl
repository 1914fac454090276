# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the estimate takes M5's values.
set_wire_rc -clock -layer M5

# An inferred gate that clocks hundreds of flip-flops takes the clock about
# 230 ps ahead of them, through its own subtree, and the tree builder does
# not balance that subtree against the ungated registers. Each inferred gate
# is therefore an ICGx4, cloned so that one gate drives at most 12 flip-flops
# within 20 um directly, without a subtree of its own. Bounded by count
# alone, one of the result steer's gates clocked 11 skid flip-flops spread
# over 75 um, and their clock pins took 92.6 ps of ramp at SS on placement
# estimates (61.1 ps at TT after routing, against 60).
source flow/scripts/split_clock_gates.tcl
set clones [split_clock_gates ICGx4_ASAP7_75t_R 12 u_clock_ctrl* [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
utl::info FLW 9525 "$clones clock-gate clones added"

# inferred gates to their flip-flops; the root gates stay at the spine's centre
set ::env(CLOCK_GATES_KEPT) "u_clock_ctrl*"
source flow/scripts/place_clock_gates.tcl

# The lanes are clocked through their root gates and then through their own
# trees. Every other register and gate of the top, the ray store's gate among
# them, takes the clock through a chain of buffers at the spine's centre, so
# that they and the store's SRAMs are balanced against the lanes' registers.
# Only the four lane gates stay on the root net. Their enable registers are
# behind the chain too: the gates then have most of a cycle for the enables,
# and no shift path runs from an early register into a late one. The top's
# own tree below the chain takes about 200 ps at SS, and BUFx12f stages of
# about 22 ps each make up the rest of the lanes' latency.
# In the second pass, with sixteen stages for every sink, the registers behind
# the inferred gates took the clock at 877 ps on average at SS, the ungated
# registers at 800 ps and the lanes' registers at about 840 ps. The chain
# then became two stages shorter, and the ungated registers take a branch of
# their own, five stages longer, for the gate and its leaf wire that they
# lack. The branch leaves the chain one stage before its end: the tree
# builder balances every load of a net that it builds, and a branch hung on
# the chain's end took the clock at the gates' leaf level, 230 ps late.
# The lane's tree of the sixth pass reaches its registers 97 ps sooner than
# before (363 ps against 460 ps after its clk pin, on placement estimates at
# SS), about 4.4 stages. The chain is five stages shorter again, which leaves
# the top's registers a little ahead of the lanes' and favours the paths into
# the lanes, where flat timing failed in the fifth pass.
# Four of the chain's stages now make up the regional trunks below.
set delay_stages 5
set register_tap [expr {$delay_stages - 2}]
set register_stages 4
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
  if {[string match u_clock_ctrl/u_lane_gate*.u_icg $name]} {
    incr root_loads
  } else {
    lappend loads $iterm
  }
}
if {$root_loads != 4} {
  utl::error FLW 9523 "expected the four lane gates on the root net, found $root_loads"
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
  if {$stage == $register_tap} {
    set tap $previous
  }
}
set chain_end $previous
set registers {}
foreach iterm $loads {
  $iterm disconnect
  if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
    lappend registers $iterm
  } else {
    $iterm connect $chain_end
  }
}
if {![llength $registers]} {
  utl::error FLW 9526 "no ungated flip-flop on the clock net"
}
set previous $tap
for {set stage 0} {$stage < $register_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_register_delay_$stage]
  $buffer setLocation [expr {$chain_x + 1080}] [expr {$chain_y + ($delay_stages + $stage + 1) * 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_register_delayed_$stage]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
}
set register_end $previous
foreach iterm $registers {
  $iterm connect $register_end
}
# The ungated flip-flops sit in groups of at most 16 within 20 um behind a
# BUFx4f, as in the lane, so that every register has one cell below the
# tree, as the gated ones have their gate. In the seventh pass the tree
# builder hung two of the lane gates' enable registers at the spine's
# centre on a leaf 110 um away among the step arbiter's registers, and
# their clock pins took 82.5 ps of ramp at TT against 60. The ungated
# registers were also the earliest port registers: on placement estimates
# after the tree, the port registers' arrivals ran from 59 ps before their
# mean to 43 ps after it, and with the groups from 49 before to 41 after.
lassign [group_free_registers $register_end BUFx4f_ASAP7_75t_R 16 [expr {20 * [$block getDbUnitsPerMicron]}]] \
  free groups
if {!$groups} {
  utl::error FLW 9534 "no ungated flip-flop behind the register chain to group"
}
utl::info FLW 9535 "$free ungated flip-flops in $groups groups behind the register chain"

# Each lane's clk pin takes a BUFx24 just outside it. The lane's views are
# written with an ideal source on clk, and inside the lane the pin's net runs
# 66 um to the gated tree's root buffer. Driven by its root gate across the
# channel, that net reached the lane's first buffers with about 400 ps of
# slew in flat timing, and hold inside the lanes came out 13 ps worse than in
# the lane's own sign-off. The buffer is kept out of repair after the tree,
# as the delay chain is.
set pin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffers 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rtu_lane"} continue
  set pin [$lane findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$lane getBBox]
  set gap [expr {2 * $site_width}]
  set width [$pin_master getWidth]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - $width}]
  }
  set y [expr {$pin_y - $row_height / 2}]
  set buffer [odb::dbInst_create $block $pin_master "[$lane getName]_clk_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "[$lane getName]_clk"]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  $pin connect $driven
  incr pin_buffers
}
if {$pin_buffers != 4} {
  utl::error FLW 9527 "expected four lanes to buffer the clk pins of, found $pin_buffers"
}
global_connect
detailed_placement
utl::info FLW 9522 "[expr {[llength $loads] - [llength $registers]}] top clock pins behind $delay_stages delay buffers, [llength $registers] ungated flip-flops behind [expr {$register_tap + 1 + $register_stages}]"

# Regional trunks. Built over the whole spine, the tree behind the chain
# reached the gates by the shader ports through two unbuffered wires of
# about 100 um each (84 ps at FF), so their port registers took the clock
# 67.5 ps after the port registers' mean at SS, and the step arbiter's 40 ps
# before it. The loads behind the chain and behind the register chain are
# split into four bands of the core's height, each about 100 um high, and
# each band is reached through a trunk of its own, with the same number of
# BUFx12f stages, laid from the chain to the centre of the band's loads. The
# tree builder then builds a compact tree in each band. With three bands,
# the middle one 200 um high and its trunk left at the chain, the middle
# band's port registers took the clock about 35 ps after the others on the
# global route's estimate. Nets and buffers take different names: a net
# named as an instance loses its internal nodes when SPEF is read back.
set trunk_stages 4
proc build_trunks {net stages prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set names {south lower upper north}
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set driver ""
  set bands [dict create south {} lower {} upper {} north {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set index [expr {min(3, max(0, 4 * ($y - [$core yMin]) / $height))}]
    dict lappend bands [lindex $names $index] $iterm
  }
  if {$driver eq ""} {
    utl::error FLW 9539 "no driver on [$net getName] to start the trunks from"
  }
  lassign [$driver getAvgXY] found start_x start_y
  set ends {}
  dict for {band loads} $bands {
    if {![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $loads]}]
    set end_y [expr {$sum_y / [llength $loads]}]
    set previous $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage + 1) / $stages}]
      set buffer [odb::dbInst_create $block $master ${prefix}_${band}_$stage]
      $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $fraction)}] \
        [expr {round($start_y + ($end_y - $start_y) * $fraction)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${prefix}ed_${band}_$stage]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
    set micron [$block getDbUnitsPerMicron]
    utl::info FLW 9538 "[llength $loads] clock pins of the $band band behind [$net getName] on a trunk of $stages stages to ([expr {$end_x / $micron}], [expr {$end_y / $micron}]) um"
    lappend ends $previous
  }
  return $ends
}
set gate_trunks [build_trunks $chain_end $trunk_stages clock_trunk]
set register_trunks [build_trunks $register_end $trunk_stages clock_register_trunk]
detailed_placement

# The tree builder builds only the nets listed: the root, the trunks' ends
# and the root gates' outputs. Left to itself it buffered the chain
# again and balanced the lanes' root gates against it, which undid the chain.
set tree_nets [concat [list [$clock_net getName]] [lmap net [concat $gate_trunks $register_trunks] {$net getName}]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_clock_ctrl* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 9524 "clock tree on [llength $tree_nets] nets"
