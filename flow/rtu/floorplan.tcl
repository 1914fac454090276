# ORFS sources this hook inside a procedure, so the procedures below reach
# these through the global namespace
global block dbu row site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {length} {
  global dbu
  expr {double($length) / $dbu}
}

proc instances_of {master_name} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# lanes, a 2x2 array around the spine
set lanes [instances_of rtu_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 9511 "expected four rtu_lane instances, found [llength $lanes]"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set strip [expr {round($::env(PORT_STRIP) * $dbu / double($row)) * $row}]
set west [$core xMin]
set east [expr {[$core xMax] - $lane_width}]
set south [expr {[$core yMin] + $strip}]
set north [expr {[$core yMax] - $strip - $lane_height}]

# The east column is mirrored so that every lane's pin edge faces the spine.
# Lane 0 and 1 form the south row, 2 and 3 the north row.
foreach inst $lanes {x y orientation} [list $west $south R0 $east $south MY $west $north R0 $east $north MY] {
  place_macro -macro_name $inst -location [list [um $x] [um $y]] -orientation $orientation
}

set spine_left [expr {$west + $lane_width}]
set spine_right $east
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set channel_bottom [expr {$south + $lane_height}]
set channel_top $north

# Ray-store SRAMs side by side in the southern half of the spine, centred on
# the south lanes' middle, pins facing each other. The spine's free width is
# split in three equal gaps: between the SRAMs for their pins and the store
# logic, and beside each for the vertical wires from the lane pins next to
# them. Their origins stay on multiples of 2.16 um in y, where the rows
# (0.27 um) and the M4 tracks of the macro pins (0.048 um) line up.
set store [instances_of fakeram_256x128]
if {[llength $store] != 2} {
  utl::error FLW 9512 "expected two fakeram_256x128 instances, found [llength $store]"
}
set low [lsearch -inline -regexp $store {_lo\M}]
set high [lsearch -inline -regexp $store {_hi\M}]
if {$low eq "" || $high eq ""} {
  utl::error FLW 9513 "cannot tell the low and high ray-store SRAMs apart"
}
set sram [[$block findInst [lindex $store 0]] getMaster]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set grid [expr {round(2.16 * $dbu)}]
set side_gap [expr {($spine_right - $spine_left - 2 * $sram_width) / 3}]
set sram_bottom [expr {round(($south + ($lane_height - $sram_height) / 2.0) / $grid) * $grid}]
set low_left [expr {round(double($spine_left + $side_gap) / $site) * $site}]
set high_left [expr {round(double($spine_right - $side_gap - $sram_width) / $site) * $site}]
place_macro -macro_name $low -location [list [um $low_left] [um $sram_bottom]] -orientation MY
place_macro -macro_name $high -location [list [um $high_left] [um $sram_bottom]] -orientation R0

# Unit regions, found by the units' instance names: ingress and hit merge at
# the south end, result steering and the step arbiter at the north end, the
# clock gates and their control at the centre. The other units are free.
proc unit_region {name units left bottom right top} {
  global block row site
  set left [expr {$left / $site * $site}]
  set right [expr {$right / $site * $site}]
  set bottom [expr {$bottom / $row * $row}]
  set top [expr {$top / $row * $row}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit/* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {!$members} {
    utl::error FLW 9514 "region $name found no cells of $units"
  }
  utl::info FLW 9515 [format "region %-8s %5d cells in %.1f x %.1f um" $name $members \
    [um [expr {$right - $left}]] [um [expr {$top - $bottom}]]]
}

set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set centre_half [expr {round(10 * $dbu)}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
unit_region south {u_ingress u_hit_merge} $spine_left [$core yMin] $spine_right [expr {$sram_bottom - $halo}]
unit_region north {u_result_steer u_step_arb} $spine_left [expr {$north + $lane_height / 2}] $spine_right [$core yMax]
unit_region centre {u_clock_ctrl} [expr {$spine_middle - $centre_half}] [expr {$channel_middle - $centre_half}] \
  [expr {$spine_middle + $centre_half}] [expr {$channel_middle + $centre_half}]
