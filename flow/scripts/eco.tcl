source $::env(SCRIPTS_DIR)/load.tcl
foreach name {RCX_RULES CORNERS DONT_USE_CELLS REPORTS_DIR OBJECTS_DIR DESIGN_NAME LAYER_ADJUSTMENT
              SIGNAL_LAYERS CLOCK_LAYERS ECO_STEP ECO_ROUND ECO_INPUT ECO_TRY ECO_REPAIR} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 9601 "eco: $name is not set"
  }
}
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set results $::env(RESULTS_DIR)
if {$step ni {measure swap apply repair route}} {
  utl::error FLW 9618 "eco: ECO_STEP is $step, not measure, swap, apply, repair or route"
}

proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The extraction of the step's input, which the measure of that database
# wrote: eco_0.spef for the routed database, eco_N.spef for round N's. A
# round's input is the last round kept, which is not always the round
# before it.
proc input_spef {} {
  set input $::env(ECO_INPUT)
  if {$input eq "5_route.odb"} {
    set measured 0
  } elseif {![regexp {^eco_([0-9]+)\.odb$} $input -> measured]} {
    utl::error FLW 9662 "eco: no extraction is kept for $input"
  }
  set spef $::env(OBJECTS_DIR)/eco_$measured.spef
  if {![file exists $spef]} {
    utl::error FLW 9663 "eco: $input has no extraction ($spef)"
  }
  return $spef
}

proc clock_pin_slew {pin scenes} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
  }
  return $worst
}

# Sign-off holds register clock pins to 60 ps at the typical corner. The ECO
# applies that limit at the corners that it loads, which are slower.
set clock_slew_limit 60
# The leaf drivers that the ECO sizes. A clock pin over the limit counts as
# a miss only behind one of them: on the lane every such pin hangs on a
# clock gate, which the ECO leaves as it is, so sign-off judges those.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# The routed database is read without its stage's constraints, which name
# the register that the port budgets count from as it was chosen after the
# tree. The flow's constraints follow the parasitics, so that the budgets
# count from the extracted mean arrival, as in sign-off, and the parasitics
# are read again after them, since a later load is timed wrongly until then.
proc read_constraints {spef} {
  read_corners $spef
  set ::clock_tree_built 1
  set ::rtu_extracted 1
  read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
  set_propagated_clock [all_clocks]
  read_corners $spef
}

if {$step in {route apply}} {
  read_db $results/$::env(ECO_INPUT)
} else {
  close [open $results/eco_none.sdc w]
  load_design $::env(ECO_INPUT) eco_none.sdc
}
set block [ord::get_db_block]

# The nets that need a wire and have none: every net of more than one
# terminal that no abutment connects.
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1
        && ![$net isConnectedByAbutment]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# measure
# Extraction rewrites every wire and drops the detailed router's patches, so
# a session that extracts never routes or writes its database. A database
# with a net that has no wire is refused, since extraction gives that net no
# parasitics and its paths would read faster than they are.
if {$step eq "measure"} {
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    utl::error FLW 9655 "eco: [llength $unrouted] nets of $::env(ECO_INPUT) have no wire, among them [join [lrange $unrouted 0 4] {, }]"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$round.spef
  write_spef $spef
  read_constraints $spef

  set channel [open $results/eco_$round.txt w]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]

    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      set failed [catch {report_check_types -scenes $corner -$check -violators} message]
      set text [sta::redirect_string_end]
      if {$failed} {
        utl::error FLW 9602 "eco: $check report at $corner failed: $message"
      }
      puts $text
      set violators($check) [regexp -all {\(VIOLATED\)} $text]
    }

    set over 0
    set sizable 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set slew [clock_pin_slew $pin [list $scene]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $clock_slew_limit} {
        incr over
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in $clock_buffers} {
          incr sizable
        }
      }
    }

    utl::info FLW 9603 [format \
      "eco %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew and %d capacitance violators, %d clock pins over %g ps (worst %.1f), %d of them behind a buffer that the ECO sizes" \
      $::env(ECO_INPUT) $corner $setup $setup_total $hold $hold_total \
      $violators(max_slew) $violators(max_capacitance) $over $clock_slew_limit $worst $sizable]
    puts $channel [list $corner [format %.1f $setup] [format %.1f $hold] \
      $violators(max_slew) $violators(max_capacitance) $sizable]
  }
  close $channel
  exit
}

proc overlaps {box window} {
  lassign $window x0 y0 x1 y1
  expr {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0}
}

# nets with a wire in one of the windows
proc nets_in_windows {windows} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    # A wire runs at most a little way outside its pins' box.
    set near {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[overlaps [$net getTermBBox] [list [expr {$x0 - 20000}] [expr {$y0 - 20000}] [expr {$x1 + 20000}] [expr {$y1 + 20000}]]]} {
        lappend near $window
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set box [[$shape cget -shape] getBox]
        foreach window $near {
          if {[overlaps $box $window]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Names the nets that the next try routes afresh. A try that would route no
# more nets afresh would repeat this one exactly, and from the fifth try on
# the neighbours have had their chance, so the round is then left unkept.
# A route of every net afresh would change the timing of every net for a
# few repairs: on the lane of the thirteenth pass it took 65 minutes and
# setup at SS from -16.7 to -26.9 ps. Only a repair of over 1,000 nets
# routes every net afresh, from its first try.
proc route_again {nets reason} {
  global results round afresh everything
  if {$everything} {
    utl::warn FLW 9615 "eco: round $round not kept, detailed routing left $reason"
    exit
  }
  set nets [lmap name $nets {expr {[dict exists $afresh $name] ? [continue] : $name}}]
  if {[llength $nets] == 0 || $::env(ECO_TRY) >= 5} {
    utl::warn FLW 9636 "eco: round $round not kept, its incremental route left $reason at try $::env(ECO_TRY)"
    exit
  }
  utl::warn FLW 9623 "eco: detailed routing of round $round is tried again, with the wires of [llength $nets] more nets removed: $reason"
  foreach name {reroute retry} {
    set channel [open $results/eco_${round}_$name.txt a]
    puts $channel [join $nets \n]
    close $channel
  }
  exit
}

# The routed database stores a wire cut where it crosses a line of the
# global-routing grid. Where such a cut lies on one of the net's own pins,
# and the pin's access points all lie across the line, the detailed router
# stops with DRT-1231 once a worker on the cut's side takes the net up: the
# worker holds the end of the wire on the pin, but none of its access
# points. This names the nets that have such a cut, so that the route
# removes their wires first.
proc nets_cut_on_pins {block} {
  set grid [$block getGCellGrid]
  set lines(x) [dict create]
  foreach x [$grid getGridX] {
    dict set lines(x) $x 1
  }
  set lines(y) [dict create]
  foreach y [$grid getGridY] {
    dict set lines(y) $y 1
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set points [$term getPrefAccessPoints]
      if {[llength $points] == 0} {
        continue
      }
      lassign [[$term getInst] getLocation] origin_x origin_y
      set access(x) {}
      set access(y) {}
      foreach point $points {
        lassign [$point getPoint] x y
        lappend access(x) [expr {$origin_x + $x}]
        lappend access(y) [expr {$origin_y + $y}]
      }
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $access(x) $access(y)]
    }
    if {[llength $pins] == 0} {
      continue
    }
    # the ends of each piece, with the side on which the piece lies: +1
    # above or right of the end, -1 below or left; an end is taken at the
    # edge of the piece and at its centre line, since the cut has no
    # extension and the far end has half the width
    set ends {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set box [$shape getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set half [expr {($y1 - $y0) / 2}]
          set y [expr {($y0 + $y1) / 2}]
          lappend ends [list x $x0 $y 1] [list x [expr {$x0 + $half}] $y 1] \
            [list x $x1 $y -1] [list x [expr {$x1 - $half}] $y -1]
        } else {
          set half [expr {($x1 - $x0) / 2}]
          set x [expr {($x0 + $x1) / 2}]
          lappend ends [list y $x $y0 1] [list y $x [expr {$y0 + $half}] 1] \
            [list y $x $y1 -1] [list y $x [expr {$y1 - $half}] -1]
        }
      }
    }
    set cut 0
    foreach end $ends {
      lassign $end axis x y side
      set at [expr {$axis eq "x" ? $x : $y}]
      if {![dict exists $lines($axis) $at]} {
        continue
      }
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1 access(x) access(y)
        if {$x < $px0 || $x > $px1 || $y < $py0 || $y > $py1} {
          continue
        }
        foreach point $access($axis) {
          if {($point - $at) * $side < 0} {
            set cut 1
          }
        }
      }
      if {$cut} {
        break
      }
    }
    if {$cut} {
      lappend found [$net getName]
    }
  }
  return $found
}

# route
# The first try finds the access points and keeps them in
# eco_ROUND_pins.odb, from which the later tries start.
if {$step eq "route"} {
  set reroute_file $results/eco_${round}_reroute.txt
  set rerouted [dict create]
  if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    foreach name [split [string trim [read $channel]] \n] {
      dict set rerouted $name 1
    }
    close $channel
  }
  set everything [file exists $results/eco_${round}_all.txt]
  if {$::env(ECO_INPUT) ne "eco_${round}_pins.odb"} {
    set cut [nets_cut_on_pins $block]
    foreach name $cut {
      dict set rerouted $name 1
    }
    utl::info FLW 9661 "eco: wires of [llength $cut] nets removed, each cut on a grid line across one of its pins, away from the pin's access points"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ($everything || [dict exists $rerouted [$net getName]])} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$::env(ECO_INPUT) ne "eco_${round}_pins.odb"} {
    pin_access
    orfs_write_db $results/eco_${round}_pins.odb
  }

  set afresh [dict create]
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[$net getTermCount] > 1 && ![$net isConnectedByAbutment]} {
        dict set afresh [$net getName] 1
      }
    } else {
      dict set wires [$net getName] [$wire length]
    }
  }
  utl::info FLW 9621 "eco: detailed routing of [dict size $afresh] nets without wires, [dict size $wires] routed nets kept"

  # The router keeps the wires that it finds, so only the nets without wires
  # are routed, and their neighbours where they meet. Should it still stop
  # with DRT-1231 on a pin of a kept net, the next try routes that net
  # afresh. Where such a route converged, it did so by the 21st iteration,
  # so it is stopped at the 30th.
  set iterations [expr {$everything ? 64 : 30}]
  set report_file $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  file delete $report_file
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -droute_end_iter $iterations -output_drc $report_file -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set nets {}
    set windows {}
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set pin [string map {PIN/ {}} $pin]
      set term [$block findITerm $pin]
      if {$term eq "NULL"} {
        set term [$block findBTerm $pin]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 9628 "eco: detailed routing stopped on pin $pin, which has no net in the database"
      }
      set net [$term getNet]
      if {[dict exists $afresh [$net getName]]} {
        utl::error FLW 9629 "eco: pin $pin has no access point, though its net [$net getName] was routed afresh"
      }
      lappend nets [$net getName]
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if {[llength $nets] == 0} {
      utl::error FLW 9622 "eco: detailed routing stopped: $message"
    }
    # The pins that stop the route can be on cells that repair neither moved
    # nor placed anything beside, and a route of every net afresh reaches
    # them. The nets with a wire within 0.5 um of the pin are routed afresh
    # too, to clear the pin's surroundings in fewer tries.
    set nets [concat $nets [nets_in_windows $windows]]
    route_again [lsort -unique $nets] "pins without an access point"
  }

  # The count comes from the router's own report. On the routed top,
  # detailed_route_num_drvs gave a count that failed the test below while it
  # printed as 0, after a last iteration with 0 violations.
  if {![file exists $report_file]} {
    utl::error FLW 9613 "eco: detailed routing wrote no report ($report_file)"
  }
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type:} $report]

  set moved 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wires $name] && [[$net getWire] length] != [dict get $wires $name]} {
      incr moved
    }
  }
  utl::info FLW 9624 "eco: $violations routing violations, [dict size $afresh] nets routed afresh and $moved routed nets changed by the router"

  # On the routed top, two spacing violations between a rerouted net and an
  # SRAM's blockage stood from the 21st iteration to the 64th, while the
  # flow's wires held the tracks beside it. The next try routes afresh every
  # net with a wire within 2 um of a violation.
  if {$violations > 0} {
    set windows {}
    set nets {}
    foreach {line names x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
      lappend windows [lmap value [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]] {
        expr {round($value * [$block getDbUnitsPerMicron])}
      }]
      foreach {source name} [regexp -all -inline {net:(\S+)} $names] {
        lappend nets $name
      }
    }
    if {[llength $windows] != $violations} {
      utl::error FLW 9630 "eco: read [llength $windows] of $violations violations in $report_file"
    }
    route_again [lsort -unique [concat $nets [nets_in_windows $windows]]] "$violations routing violations ($report_file)"
  }
  if {![design_is_routed]} {
    utl::warn FLW 9615 "eco: round $round not kept, routing left unrouted nets"
    exit
  }
  # ASAP7 has no diode cell, so a rerouted net that breaks an antenna rule
  # stays so.
  set antenna_report $::env(REPORTS_DIR)/eco_antennas_$round.log
  set antennas [check_antennas -report_file $antenna_report]
  if {$antennas > 0} {
    utl::warn FLW 9635 "eco: round $round not kept, $antennas nets break an antenna rule ($antenna_report)"
    exit
  }

  set channel [open $results/eco_fillers.txt]
  filler_placement [string trim [read $channel]]
  close $channel
  global_connect
  check_placement
  orfs_write_db $results/eco_$round.odb
  exit
}

# A cell that repair swaps for another threshold voltage keeps its size,
# pins and obstructions, and its nets keep their wires.
proc footprint {master} {
  global footprints footprint_ids
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [box_shape $box]
        }
      }
    }
    # Only metal and via obstructions count: the flavours of a cell differ
    # in their threshold-voltage implant layers alone.
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
        lappend shapes [box_shape $box]
      }
    }
    if {![dict exists $footprint_ids $shapes]} {
      dict set footprint_ids $shapes [dict size $footprint_ids]
    }
    set footprints($name) [dict get $footprint_ids $shapes]
  }
  return $footprints($name)
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  set layer [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}]
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set footprint_ids [dict create]

# apply
# Makes the swaps that the swap step chose, each from one threshold voltage
# to another with the same footprint, and writes the database only if every
# wire is as it was.
if {$step eq "apply"} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [[$net getWire] length]
    }
  }
  set channel [open $results/eco_${round}_swaps.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    # the instance name may hold spaces escaped by the database, so only the
    # first word is split off
    if {![regexp {^(\S+) (.+)$} $line -> master_name name]} {
      utl::error FLW 9656 "eco: unreadable line in eco_${round}_swaps.txt: $line"
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 9657 "eco: swap of $name to $master_name names no instance or no master"
    }
    if {[footprint $master] ne [footprint [$inst getMaster]]} {
      utl::error FLW 9650 "eco: the swap of $name to $master_name changes its footprint"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 9660 "eco: the database refused the swap of $name to $master_name"
    }
  }
  set changed {}
  dict for {name length} $wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [$wire length] != $length} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    utl::error FLW 9658 "eco: the swaps of round $round changed the wires of [llength $changed] nets, among them [join [lrange $changed 0 4] {, }]"
  }
  utl::info FLW 9659 "eco: round $round applied [llength $lines] swaps, every wire kept"
  orfs_write_db $results/eco_$round.odb
  exit
}

# repair
read_constraints [input_spef]

# swap
# A round of threshold-voltage swaps changes no cell's size, pins or
# obstructions, so every wire stays and the round needs no route. Setup
# repair swaps cells on the failing paths to a faster threshold voltage, and
# each driver of a pin over its slew limit is swapped to the next faster
# one until the pin meets the limit. Hold and the clock pins are left to the
# routed rounds. On the routed lane of the thirteenth pass this took setup
# at SS from -16.7 to +11.1 ps with 3 swaps, on the ECO's own estimate.
if {$step eq "swap"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
  # The resizer's swap marks the cell's nets for the global router, which
  # stops with a segmentation fault unless the incremental route is open.
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_corners [input_spef]

  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  # A cell whose faster flavours are all barred is held. The resizer
  # otherwise swaps it to a cell of another footprint: on the top of the
  # sixteenth pass it took 7 HB4xp67_ASAP7_75t_R hold delay cells, whose
  # faster flavours the platform bars, to BUFx4_ASAP7_75t_SL, and the
  # footprint check below stopped the round.
  set held 0
  set has_faster [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
      continue
    }
    if {![dict exists $has_faster $master_name]} {
      set faster 0
      foreach candidate [lrange {R L SL} [expr {[lsearch -exact {R L SL} $flavor] + 1}] end] {
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $stem$candidate]} {
            set barred 1
          }
        }
        if {!$barred && [get_lib_cells -quiet */$stem$candidate] ne ""} {
          set faster 1
        }
      }
      dict set has_faster $master_name $faster
    }
    if {![dict get $has_faster $master_name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 9664 "eco: $held cells with no faster flavour allowed are held in the swaps"
  if {[catch {repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose} message]} {
    utl::error FLW 9645 "eco: threshold-voltage repair stopped: $message"
  }

  # slew: the violators at every corner that the session loads
  proc slew_violators {} {
    set pins [dict create]
    foreach corner $::env(CORNERS) {
      sta::redirect_string_begin
      set failed [catch {report_check_types -scenes $corner -max_slew -violators} message]
      set text [sta::redirect_string_end]
      if {$failed} {
        utl::error FLW 9646 "eco: max_slew report at $corner failed: $message"
      }
      foreach line [split $text \n] {
        if {[string match {*(VIOLATED)*} $line]} {
          dict set pins [lindex $line 0] 1
        }
      }
    }
    return [dict keys $pins]
  }
  set flavors {R L SL}
  set swapped_for_slew 0
  for {set pass 0} {$pass < [llength $flavors]} {incr pass} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins $name]
      if {$pin eq ""} {
        utl::error FLW 9647 "eco: slew violator $name is no pin"
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
        continue
      }
      foreach faster [lrange $flavors [expr {[lsearch -exact $flavors $flavor] + 1}] end] {
        set candidate $stem$faster
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $candidate]} {
            set barred 1
          }
        }
        set library_cell [lindex [get_lib_cells */$candidate] 0]
        if {!$barred && $library_cell ne ""} {
          replace_cell $cell $library_cell
          utl::info FLW 9648 "eco: $name from $master to $candidate for slew"
          incr changed
          incr swapped_for_slew
          break
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set left [llength [slew_violators]]

  set swapped 0
  dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 9649 "eco: threshold-voltage repair removed $name"
    }
    if {[$inst getMaster] ne $master} {
      if {[footprint [$inst getMaster]] ne [footprint $master]} {
        utl::error FLW 9650 "eco: threshold-voltage repair changed the footprint of $name"
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    utl::error FLW 9651 "eco: threshold-voltage repair added cells"
  }
  utl::info FLW 9652 "eco: round $round swapped $swapped cells ($swapped_for_slew for slew), $left slew violators left on the estimate"
  if {$swapped == 0} {
    exit
  }
  # The resizer's own swaps removed the wires of the swapped cells' nets (7
  # nets on the lane of the fifteenth pass), so this session's database is
  # not written. The apply step makes the same swaps on the routed database
  # in a session of its own.
  set channel [open $results/eco_${round}_swaps.txt w]
  dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
      puts $channel "[[$inst getMaster] getName] $name"
    }
  }
  close $channel
  exit
}

# FILL_CELLS is not passed to the final stage, so the fillers are taken from
# the database.
set fillers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    dict set fillers [$master getName] 1
  }
}
remove_fillers
set channel [open $results/eco_fillers.txt w]
puts $channel [dict keys $fillers]
close $channel

# The incremental global route stops with GRT-0228 unless it has the layers
# and the adjustment of the flow's own global route.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

# pins, with their cells' place and footprint
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getOrient] {*}[$inst getLocation] \
      [footprint [$inst getMaster]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint [$inst getMaster]]
}

# BIST collar on SRAM enable pins: synthesis merged the collar's mux into the
# functional enable as an AND2 of the write register and the inverted BIST
# select, shared with ce_in, followed by an AOI21 in front of we_in. That is
# two levels, where the specification allows one mux level. The AOI21 and
# the AND2 that drives its B input make one AOI22:
#   !((A1 & A2) | (A & B)) = AOI22(A1, A2, B1 = A, B2 = B)
# so the AOI21 is replaced by an AOI22 of the same drive and threshold on
# the AND2's inputs, and the AND2 stays while ce_in still reads it. A pin
# whose first logic cell is not that pair is left to the collar check.
proc merge_collar_pins {pins} {
  set merged {}
  foreach name $pins {
    set pin [get_pins $name]
    if {$pin eq ""} {
      utl::error FLW 9640 "eco: collar pin $name not found"
    }
    # back through the buffers, inverters and hold cells in front of the pin
    set net [get_nets -of_objects $pin]
    while 1 {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {$cell eq ""} {
        utl::error FLW 9644 "eco: collar pin $name is driven by a port or by nothing"
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    if {![regexp {^AOI21(x\d+)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
      utl::info FLW 9641 "eco: collar pin $name is driven by $master, left as it is"
      continue
    }
    set inner [get_nets -of_objects [get_pins [get_full_name $cell]/B]]
    set and_pin [get_pins -of_objects $inner -filter "direction == output"]
    set and_cell [get_cells -of_objects $and_pin]
    if {$and_cell eq "" || ![regexp {^AND2x\d+_ASAP7_75t_\w+$} [get_property $and_cell ref_name]]} {
      utl::info FLW 9641 "eco: collar pin $name is driven by $master, whose B input is no AND2, left as it is"
      continue
    }
    set library_cell [lindex [get_lib_cells */AOI22${size}_ASAP7_75t_$flavor] 0]
    if {$library_cell eq ""} {
      utl::error FLW 9642 "eco: no AOI22${size}_ASAP7_75t_$flavor for collar pin $name"
    }
    set old [get_full_name $cell]
    set inputs [dict create \
      A1 [get_nets -of_objects [get_pins $old/A1]] A2 [get_nets -of_objects [get_pins $old/A2]] \
      B1 [get_nets -of_objects [get_pins [get_full_name $and_cell]/A]] \
      B2 [get_nets -of_objects [get_pins [get_full_name $and_cell]/B]]]
    set output [get_nets -of_objects [get_pins $old/Y]]
    set location [[[ord::get_db_block] findInst $old] getLocation]
    set orient [[[ord::get_db_block] findInst $old] getOrient]
    delete_instance $cell
    set new ${old}_collar
    make_instance $new $library_cell
    dict for {port input} $inputs {
      connect_pin $input $new/$port
    }
    connect_pin $output $new/Y
    set inst [[ord::get_db_block] findInst $new]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    utl::info FLW 9643 "eco: collar pin $name: $old ($master) and the AND2 [get_full_name $and_cell] before it merged into $new (AOI22${size}_ASAP7_75t_$flavor)"
    lappend merged {*}[dict values $inputs] $output
  }
  return $merged
}

# The collar pins are merged in the first routed round (round 2) only; the
# round after it starts from its database. The merged cells' nets have no
# global route to the new cell in either round, and repair stops on such a
# net (RSZ-0074), so repair leaves them alone. Their slack is over 400 ps.
set collar_nets {}
if {[env_var_exists_and_non_empty COLLAR_PINS]} {
  if {$round == 2} {
    merge_collar_pins $::env(COLLAR_PINS)
  }
  foreach inst [$block getInsts] {
    if {[string match *_collar [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend collar_nets [get_nets [[$iterm getNet] getName]]
        }
      }
    }
  }
}

# A round with ECO_REPAIR 0 only merges the collar pins: the rounds before
# it left no miss, and repair would touch nets that do not need it.
set repair $::env(ECO_REPAIR)

# clock leaf drivers, one size up until their clock pins meet the limit
set scenes [lmap corner $::env(CORNERS) {sta::find_scene $corner}]
set leaf_nets [dict create]
foreach pin [expr {$repair ? [all_registers -clock_pins] : {}}] {
  if {[clock_pin_slew $pin $scenes] > $clock_slew_limit} {
    dict lappend leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {name pins} $leaf_nets {
  set net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set master [expr {$driver eq "" ? "a port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  set size [lsearch -exact $clock_buffers $master]
  if {$size < 0} {
    utl::warn FLW 9605 "eco: clock net $name is driven by $master, which the ECO does not size"
    continue
  }
  set driver [get_cells -of_objects $driver]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_slew $pin $scenes}]]
  foreach larger [lrange $clock_buffers [expr {$size + 1}] end] {
    replace_cell $driver $larger
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_slew $pin $scenes}]]
    if {$worst <= $clock_slew_limit} {
      break
    }
  }
  utl::info FLW 9606 [format "eco: %s from %s to %s for %d clock pins over the limit, now %.1f ps worst" \
    [get_full_name $driver] $master [get_property $driver ref_name] [llength $pins] $worst]
}

# Repair estimates the nets that it changes from their incremental global
# route, and times the others on their extracted parasitics. With placement
# estimates, repair on the routed top rebuffered the ray store's select
# nets, and the route took them to 422 ps of slew at SS.
# Some nets' guides miss a pin that moved or whose access point changed
# (EST-0026), and repair stops with RSZ-0074 when it rebuffers such a net.
# Those nets, and those that stopped an earlier try of this round, are
# routed globally again. The global route takes a net as changed when an
# access point of one of its pins is set, so one is set again as it is.
# That did not mend every net that stopped a try: on the trial top, repair
# stopped on ray[229] again in the next try. A net that stopped a try is
# therefore also left alone by repair in the tries after it.
proc route_globally_again {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set iterm [lindex [[$block findNet $name] getITerms] 0]
    if {$iterm eq ""} {
      continue
    }
    set points [$iterm getPrefAccessPoints]
    if {[llength $points]} {
      $iterm setAccessPoint [[lindex $points 0] getMPin] [lindex $points 0]
    } else {
      $iterm setAccessPoint [lindex [[$iterm getMTerm] getMPins] 0] NULL
    }
  }
}

set dirty_file $results/eco_${round}_dirty.txt
set dirty {}
if {[file exists $dirty_file]} {
  set channel [open $dirty_file]
  set dirty [split [string trim [read $channel]] \n]
  close $channel
}
route_globally_again $dirty
utl::teeStringBegin
estimate_parasitics -global_routing
set log [utl::teeStringEnd]
route_globally_again [lsort -unique [lmap {line name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $log] {set name}]]
read_corners [input_spef]

# repair, with the HB delay cells for hold as after the tree
# Setup repair keeps every buffer. On the routed lane, with buffer removal,
# it took out 72, and hold at the object port's landing registers fell from
# +9.6 to -33.1 ps. Without it hold there still fell to -17.2 ps, through
# resizing, and hold repair found no room that kept setup.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set untouched [concat $collar_nets [lmap name $dirty {get_nets $name}]]
if {[llength $untouched]} {
  set_dont_touch $untouched
}
utl::teeStringBegin
set failed [catch {
  if {$repair} {
    # Repair reads extracted wires here, so 5% of the slew and capacitance
    # limits is margin enough: with the flow's 20%, the first round on the
    # routed lane of the thirteenth pass inserted 65 buffers in 47 nets for
    # pins on 1 net over the limit. With 5% it is that net alone.
    repair_design -verbose -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 5 -verbose
  }
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $log line name]} {
    utl::error FLW 9631 "eco: repair stopped: $message"
  }
  if {$name in $dirty} {
    utl::error FLW 9633 "eco: repair stopped with RSZ-0074 on net $name, though it was left alone"
  }
  utl::warn FLW 9632 "eco: repair of round $round is tried again, with net $name routed globally again and left alone"
  foreach file {dirty retry} {
    set channel [open $results/eco_${round}_$file.txt a]
    puts $channel $name
    close $channel
  }
  exit
}
if {[llength $untouched]} {
  unset_dont_touch $untouched
}

# Cells that kept their footprint are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# touched nets
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net])} {
    dict set touched $name $net
  }
}
if {[dict size $touched] == 0} {
  utl::info FLW 9625 "eco: repair changed no net in round $round"
  exit
}
# The incremental route of 336 nets on the routed top and of 120 on the
# routed lane ended clean within 7 iterations. That of 1,154 nets on a trial
# top still had 1,887 violations after 8 iterations of five minutes each, so
# a larger repair routes every net afresh.
if {[dict size $touched] > 1000} {
  utl::info FLW 9637 "eco: repair touched [dict size $touched] nets, every signal net is routed again"
  close [open $results/eco_${round}_all.txt w]
}

# Only the touched nets lose their wires and get new guides.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 9614 "eco: wires of [dict size $touched] nets removed"
# The flow's wires count against the capacity of the incremental global
# route, which then reports overflow where the detailed router still finds
# room, so the router's count of violations decides.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
set unguided {}
dict for {name net} $touched {
  if {[$net getTermCount] > 1 && ![$net isConnectedByAbutment] && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::warn FLW 9608 "eco: round $round not kept, [llength $unguided] nets without a global route ([lrange $unguided 0 4])"
  exit
}
orfs_write_db $results/eco_${round}_placed.odb
