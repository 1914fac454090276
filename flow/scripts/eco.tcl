# The ECO runs in a session of its own, started from the final stage. The
# routed database is read without its stage's constraints, which name the
# register that the port budgets count from as it was chosen after the tree.
# The flow's constraints are read once the parasitics are extracted, so that
# the budgets count from the extracted mean arrival, as in sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {RCX_RULES CORNERS DONT_USE_CELLS REPORTS_DIR LOG_DIR OBJECTS_DIR DESIGN_NAME LAYER_ADJUSTMENT SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 9601 "eco: $name is not set"
  }
}
# The rounds run as scripts, not sourced, so they end with exit, since a
# return outside a procedure is an error there.
# The first round repairs the routed database. When its route leaves hold
# misses, flow/scripts/eco_hook.tcl runs a second round in a session of its
# own, which repairs hold alone on the first round's database. A second
# global route in the first round's session stopped with GRT-0116 on the
# routed top, while the first, in a session that had just read its database,
# routed clean.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2}} {
  utl::error FLW 9618 "eco: ECO_ROUND is $round, not 1 or 2"
}
close [open $::env(RESULTS_DIR)/eco_none.sdc w]
load_design [expr {$round == 1 ? "5_route.odb" : "6_1_fill_eco_first.odb"}] eco_none.sdc

proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corners $spef
}

proc clock_pin_slew {pin scenes} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
  }
  return $worst
}

proc report_misses {stage clock_slew_limit} {
  set misses 0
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
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
      set slew [clock_pin_slew $pin [list $scene]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }

    utl::info FLW 9603 [format \
      "eco %s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew and %d capacitance violators, %d clock pins over %g ps (worst %.1f)" \
      $stage $corner $setup $setup_total $hold $hold_total \
      $violators(max_slew) $violators(max_capacitance) $over $clock_slew_limit $worst]
    incr misses [expr {($setup < 0) + ($hold < 0) + $violators(max_slew) + $violators(max_capacitance) + $over}]
    set ::worst_slack([string map {{ } _} $stage],$corner) [list $setup $hold]
  }
  return $misses
}

# worst setup and hold slack of each corner at a stage, to a file and back
proc save_slacks {stage file} {
  set channel [open $file w]
  foreach corner $::env(CORNERS) {
    puts $channel [list $corner {*}$::worst_slack([string map {{ } _} $stage],$corner)]
  }
  close $channel
}

proc load_slacks {stage file} {
  if {![file exists $file]} {
    utl::error FLW 9619 "eco: no slacks of the first round ($file)"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line corner setup hold
    set ::worst_slack([string map {{ } _} $stage],$corner) [list $setup $hold]
  }
  close $channel
}

proc cell_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $nets]
}

# Sign-off holds register clock pins to 60 ps at the typical corner. The ECO
# applies that limit at the corners that it loads, which are slower.
set clock_slew_limit 60

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# before repair
set before_spef $::env(OBJECTS_DIR)/[expr {$round == 1 ? "eco_before.spef" : "eco_first.spef"}]
extract_corners $before_spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]
read_corners $before_spef
if {$round == 1} {
  set misses [report_misses "before repair" $clock_slew_limit]
  save_slacks "before repair" $::env(RESULTS_DIR)/eco_before.txt
} else {
  report_misses "before hold repair" $clock_slew_limit
  load_slacks "before repair" $::env(RESULTS_DIR)/eco_before.txt
  load_slacks "after repair" $::env(RESULTS_DIR)/eco_first.txt
  set misses 1
}

if {$misses == 0} {
  utl::info FLW 9604 "eco: no setup, hold, slew, capacitance or clock-pin slew miss, 6_1_fill.odb is the routed database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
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

# Only the nets that repair touches are routed globally again. The
# incremental global route stops with GRT-0228 unless it has the layers and
# the adjustment of the flow's own global route.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_signature $inst]
}

if {$round == 1} {
  # clock leaf drivers, one size up until their clock pins meet the limit
  set scenes [lmap corner $::env(CORNERS) {sta::find_scene $corner}]
  set leaf_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[clock_pin_slew $pin $scenes] > $clock_slew_limit} {
      dict lappend leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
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

  # Repair estimates the nets that it changes from placement and times the
  # others on their extracted parasitics.
  estimate_parasitics -placement
  read_corners $before_spef

  # repair, with the HB delay cells for hold as after the tree
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  repair_design_helper
  # Setup repair keeps every buffer. On the routed lane, with buffer removal,
  # it took out 72, and hold at the object port's landing registers fell from
  # +9.6 to -33.1 ps. Without it hold there still fell to -17.2 ps, through
  # resizing, and hold repair found no room that kept setup.
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 5 -verbose
} else {
  # hold alone, on the extraction of the first round's route
  estimate_parasitics -placement
  read_corners $before_spef
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5 -verbose
}

# Cells that kept their master since the snapshot are locked, so that only
# new and resized cells move.
proc place_changed {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
        && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The detailed router does not take routed wires back cleanly. On the routed
# top, with only the touched nets' wires removed, its first pass counted
# 977,678 violations. Every signal wire is therefore removed, and the whole
# design is routed again on the guides of the flow's global route, with new
# guides only for the nets that repair touched, so that the clock nets keep
# their layers and paths. Returns what failed, or nothing.
proc route_again {round} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 9614 "eco: wires of $rerouted nets removed"
  # In the second round on the routed top, global routing of the few nets
  # that hold repair touched stopped with GRT-0116 at each try, in a fresh
  # session too, while the first round's thousands routed clean. The
  # second round lets it end with its overflow written to the congestion
  # report, and the detailed route's violation count below decides.
  set congestion [expr {$round == 2 ? "-allow_congestion" : ""}]
  global_route -end_incremental {*}$congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && ![$net isConnectedByAbutment]
        && [llength [$net getGuides]] == 0} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    return "$unrouted nets without a global route"
  }
  set report_file $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  file delete $report_file
  detailed_route -output_drc $report_file -verbose 1

  # The count comes from the router's own report. On the routed top,
  # detailed_route_num_drvs gave a count that failed the test below while it
  # printed as 0, after a last iteration with 0 violations.
  if {![file exists $report_file]} {
    utl::error FLW 9613 "eco: detailed routing wrote no report ($report_file)"
  }
  set report [open $report_file]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  # a route with violations is not kept
  set failed {}
  if {$violations > 0} {
    lappend failed "$violations routing violations ($report_file)"
  }
  if {![design_is_routed]} {
    lappend failed "unrouted nets"
  }
  return [join $failed { and }]
}

place_changed $before
set failed [route_again $round]
set final_stage [expr {$round == 1 ? "after repair" : "after hold repair"}]
set repaired_db ""
if {$failed ne "" && $round == 1} {
  utl::warn FLW 9615 "eco: repaired database not kept, routing left $failed"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
} elseif {$failed ne ""} {
  utl::warn FLW 9616 "eco: second hold repair not kept, routing left $failed; the first repair stands"
  set final_stage "after repair"
  set repaired_db $::env(RESULTS_DIR)/6_1_fill_eco_first.odb
} else {
  filler_placement [dict keys $fillers]
  global_connect
  check_placement
  # Extraction drops the detailed router's patches, so the database is
  # written first. Written after it, the top's database had 4,988
  # corner-spacing violations in sign-off.
  set repaired_db $::env(RESULTS_DIR)/[expr {$round == 1 ? "6_1_fill_eco_first.odb" : "6_1_fill_eco.odb"}]
  orfs_write_db $repaired_db
  extract_corners $::env(OBJECTS_DIR)/[expr {$round == 1 ? "eco_after.spef" : "eco_after_hold.spef"}]
  report_misses $final_stage $clock_slew_limit
}

# Rerouted nets move, and hold can come out worse where repair did not reach.
# On the routed top of the seventh pass, setup went from -69.3 to -4.0 ps at
# SS and hold from -18.4 to -27.0 ps at FF, on scan paths that had not
# missed before the route. Hold is then repaired once more, in a second
# round, on the extracted wires of the new route.
if {$round == 1} {
  set hold_misses 0
  foreach corner $::env(CORNERS) {
    if {[lindex $::worst_slack(after_repair,$corner) 1] < 0} {
      incr hold_misses
    }
  }
  if {$hold_misses} {
    save_slacks "after repair" $::env(RESULTS_DIR)/eco_first.txt
    close [open $::env(RESULTS_DIR)/eco_second_round w]
    utl::info FLW 9620 "eco: hold misses after the route at $hold_misses corners, hold is repaired again in a second round"
    exit
  }
}

# The repaired database is kept only if no corner's worst setup or hold
# slack is worse than before repair.
set worse {}
foreach corner $::env(CORNERS) {
  foreach check {setup hold} before $::worst_slack(before_repair,$corner) after $::worst_slack([string map {{ } _} $final_stage],$corner) {
    if {$after < 0 && $after < $before} {
      lappend worse [format "%s %s %.1f ps from %.1f ps" $corner $check $after $before]
    }
  }
}
if {[llength $worse]} {
  utl::warn FLW 9612 "eco: repaired database not kept, worse at [join $worse {, }]"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  utl::info FLW 9617 "eco: repaired database kept ($final_stage)"
  file copy -force $repaired_db $::env(RESULTS_DIR)/6_1_fill.odb
}
