# Writes a copy of the placed top (RTU_DB) with one fault for each rule of
# top_floorplan_check.tcl, to RTU_FAULT_DB. The check must fail on it. The
# lane abstract's obstructions are left alone, because odb cannot remove a
# master's obstruction in place.
read_db $::env(RTU_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros unlocked while they are moved, and locked again at the end
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  $inst setPlacementStatus PLACED
}

# east lane not mirrored
[$block findInst u_lane1] setOrient R0

# north row moved up, so the channel is 14 um
foreach name {u_lane2 u_lane3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + round(4 * $dbu)}]
}

# one ray-store SRAM turned, so its pins face a lane
set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}] 0]
$sram setOrient [expr {[$sram getOrient] eq "R0" ? "MY" : "R0"}]

# an object-ray port on the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm obj_ray_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $width}] \
  [expr {[$die xMax] / 2 + $width}] [$die yMax]

# routing allowed up to M8
$block setMaxRoutingLayer 8

# aspect over 1.3
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.4 * [$die dx])}]]

foreach inst $macros {
  $inst setPlacementStatus LOCKED
}
write_db $::env(RTU_FAULT_DB)
