# ORFS sources this hook inside a procedure, so the procedures below reach
# these through the global namespace
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {length} {
  global dbu
  format %.3f [expr {double($length) / $dbu}]
}

# spine and channel from the placed lanes
set spine_left {}
set spine_right {}
set channel_bottom {}
set channel_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtu_lane"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend spine_left [$box xMax]
  } else {
    lappend spine_right [$box xMin]
  }
  lappend channel_bottom [$box yMax]
  lappend channel_top [$box yMin]
}
set spine_left [tcl::mathfunc::max {*}$spine_left]
set spine_right [tcl::mathfunc::min {*}$spine_right]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set channel_bottom [tcl::mathfunc::min {*}$channel_bottom]
set channel_top [tcl::mathfunc::max {*}$channel_top]

set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend unassigned [$bterm getName]
}

proc take_ports {patterns} {
  upvar unassigned unassigned
  set taken {}
  set left {}
  foreach name $unassigned {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend taken $name
    } else {
      lappend left $name
    }
  }
  if {![llength $taken]} {
    utl::error FLW 9521 "no port matches $patterns"
  }
  set unassigned $left
  return $taken
}

proc edge_window {edge names low high} {
  set_io_pin_constraint -pin_names $names -region $edge:[um $low]-[um $high]
  utl::info FLW 9522 [format "%-6s %4d pins from %s to %s um" $edge [llength $names] [um $low] [um $high]]
}

# The clock enters at the south edge below the middle of the spine. The
# other south and north ports spread a little beyond the spine, and the
# strips along those edges carry them into it.
set reach [expr {round(20 * $dbu)}]
set clock_span [expr {round(1 * $dbu)}]
edge_window bottom [take_ports clk] [expr {$spine_middle - $clock_span}] [expr {$spine_middle + $clock_span}]
edge_window bottom [take_ports {sh_in_* hit_* rst_n scan_*}] [expr {$spine_left - $reach}] [expr {$spine_right + $reach}]
edge_window top [take_ports {nc_req_* isect_ray_* node_res_*}] [expr {$spine_left - $reach}] [expr {$spine_right + $reach}]

# object rays from the east edge straight into the channel
edge_window right [take_ports obj_ray_*] $channel_bottom $channel_top

if {[llength $unassigned]} {
  utl::error FLW 9523 "top ports on no edge: $unassigned"
}
