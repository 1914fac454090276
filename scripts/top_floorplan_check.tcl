# Holds the placed top (RTU_DB) to the floorplan of the specification.
# Prints each miss and exits with 1 if there is any.
if {![info exists ::env(RTU_DB)] || ![file exists $::env(RTU_DB)]} {
  puts "FAIL: no placed database (RTU_DB)"
  exit 1
}
read_db $::env(RTU_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  global misses
  puts "FAIL: $message"
  incr misses
}

proc um {length} {
  global dbu
  format %.3f [expr {double($length) / $dbu}]
}

proc inside {box x y} {
  expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}
}

# signal pin boxes of a placed instance, in die coordinates
proc pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set aspect [expr {double(max($width, $height)) / min($width, $height)}]
puts [format "outline %s x %s um, aspect %.3f" [um $width] [um $height] $aspect]
if {$aspect > 1.3} {
  miss [format "outline aspect %.3f is over 1.3" $aspect]
}

# lanes in a 2x2 array
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  miss "[llength $lanes] rtu_lane instances, not 4"
  puts "top floorplan check: $misses misses"
  exit 1
}
set columns [lsort -integer -unique [lmap inst $lanes {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $lanes {[$inst getBBox] yMin}]]
if {[llength $columns] != 2 || [llength $rows] != 2} {
  miss "lanes are not in a 2x2 array (x [lmap x $columns {um $x}], y [lmap y $rows {um $y}])"
}
set west [lindex $columns 0]
set south [lindex $rows 0]
set quadrants {}
foreach inst $lanes {
  set box [$inst getBBox]
  set side [expr {[$box xMin] == $west ? "west" : "east"}]
  set level [expr {[$box yMin] == $south ? "south" : "north"}]
  dict lappend quadrants "$level $side" [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }

  # the east column is mirrored about the y axis
  set expected [expr {$side eq "west" ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    miss "[$inst getName] in the $side column is [$inst getOrient], not $expected"
  }

  # every lane pin on the edge that faces the spine
  set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set off 0
  foreach pin [pin_boxes $inst] {
    lassign $pin x0 y0 x1 y1
    if {$x0 > $edge || $x1 < $edge} {
      incr off
    }
  }
  if {$off} {
    miss "[$inst getName] has $off pins off its spine-side edge"
  }
}
if {[dict size $quadrants] != 4} {
  miss "lanes share a quadrant: $quadrants"
}

# the spine between the columns, the channel between the rows
set west_right {}
set south_top {}
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box xMin] == $west} {
    lappend west_right [$box xMax]
  }
  if {[$box yMin] == $south} {
    lappend south_top [$box yMax]
  }
}
set west_right [tcl::mathfunc::max {*}$west_right]
set east_left [lindex $columns 1]
set spine [expr {$east_left - $west_right}]
set south_top [lsort -integer -unique $south_top]
set north_bottom [lindex $rows 1]
if {[llength $south_top] != 1} {
  miss "the south lanes do not end at one height, so the channel is not straight"
}
set channel [expr {$north_bottom - [lindex $south_top 0]}]
puts "spine [um $spine] um, channel [um $channel] um"
if {$channel <= 0 || $channel > round(12 * $dbu)} {
  miss "channel between the lane rows is [um $channel] um, not above 0 and at most 12"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rtu_lane"} continue
  set box [$inst getBBox]
  if {[$box yMax] > [lindex $south_top 0] && [$box yMin] < $north_bottom &&
      ([$box xMin] < $west_right || [$box xMax] > $east_left)} {
    miss "[$inst getName] stands in the channel"
  }
}

# ray-store SRAMs side by side in the southern half of the spine, pins facing
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  miss "[llength $srams] fakeram_256x128 instances, not 2"
} else {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
  lassign $srams left right
  if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
    miss "the ray-store SRAMs are not side by side"
  }
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < $west_right || [$box xMax] > $east_left} {
      miss "[$inst getName] is not inside the spine"
    }
    if {[$box yMax] > [lindex $south_top 0]} {
      miss "[$inst getName] reaches above the southern half"
    }
  }
  foreach inst $srams edge [list [[$left getBBox] xMax] [[$right getBBox] xMin]] {
    set off 0
    foreach pin [pin_boxes $inst] {
      lassign $pin x0 y0 x1 y1
      if {$x0 > $edge || $x1 < $edge} {
        incr off
      }
    }
    if {$off} {
      miss "[$inst getName] ([$inst getOrient]) has $off pins that do not face the other SRAM"
    }
  }
}

# top pins by edge, object rays at the height of the channel
set edges {
  south {clk rst_n scan_* sh_in_* hit_*}
  north {nc_req_* isect_ray_* node_res_*}
  east {obj_ray_*}
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    miss "port $name has no edge or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set placed [dict create \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    east [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [lindex $south_top 0] && [$box yMax] <= $north_bottom}]]
  if {![dict get $placed $side]} {
    lappend wrong $name
  }
}
if {[llength $wrong]} {
  miss "[llength $wrong] ports off their edge, first [lrange $wrong 0 4]"
}

# M7 is the top layer for signals and supplies, and its straps reach every lane
set top_layer [[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {[$top_layer getName] ne "M7"} {
  miss "top routing layer is [$top_layer getName], not M7"
}
set limit [$top_layer getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        miss "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
# the lanes keep M1 to M6 to themselves, so top wiring crosses them on M7 only
set lane_master [[lindex $lanes 0] getMaster]
set covered [dict create]
foreach box [$lane_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict incr covered [$layer getName] [expr {[$box getDX] * [$box getDY]}]
  }
}
set lane_area [expr {[$lane_master getWidth] * [$lane_master getHeight]}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.95 * $lane_area} {
    miss "the rtu_lane abstract leaves $layer open to top wiring"
  }
}

set straps 0
set joined [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [$via getTopLayer]
        if {[$layer getName] eq "M7" && [[$via getBottomLayer] getName] eq "M6"} {
          foreach inst $lanes {
            if {[inside [$inst getBBox] [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]} {
              dict incr joined [$inst getName]
            }
          }
        }
      } else {
        set layer [$wire getTechLayer]
        if {[$layer getName] eq "M7" && [$wire getDY] > 0.9 * $height} {
          incr straps
        }
      }
      if {[$layer getRoutingLevel] > $limit} {
        miss "supply wiring of [$net getName] on [$layer getName]"
      }
    }
  }
}
puts "$straps M7 straps across the die"
if {!$straps} {
  miss "no M7 supply strap crosses the die"
}
foreach inst $lanes {
  if {![dict exists $joined [$inst getName]]} {
    miss "no M6 to M7 supply via over [$inst getName]"
  }
}

puts "top floorplan check: $misses misses"
if {$misses} {
  exit 1
}
