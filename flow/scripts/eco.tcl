# Timing ECO on the routed database, before fill and the final report. The
# routed wires are extracted, the last setup and hold misses are repaired,
# only the nets whose pins were touched lose their wires, and those are routed
# again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
}

proc report_misses {label} {
  puts "eco $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

extract_corners
report_misses before

# cells and their places before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routed database keeps no global routes, which repair needs for the
# nets it rebuffers, so they are made again first.
remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental
repair_design
# the final stage clears the flow's margins, so the ECO keeps its own
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement

# nets of every cell that is new, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 9601 "[dict size $touched] nets rerouted after repair"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners
report_misses after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
