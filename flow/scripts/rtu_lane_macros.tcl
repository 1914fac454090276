set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# the three SRAMs, north to south
set column {}
foreach role {u_stack u_trail u_ray} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[regexp "(^|\\.)${role}(\\.|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9201 "expected one fakeram7_64x256 under $role, found [llength $found]"
  }
  lappend column [lindex $found 0]
}

# Origins stay on multiples of 2.16 um, where the cell rows (0.27 um) and
# the M4 tracks (0.048 um) of the macro pins line up. The macros stand one
# grid step apart, and the halo cuts every row between them.
set grid 2.16
set master [[lindex $column 0] getMaster]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set step [expr {ceil($macro_height / $grid) * $grid}]
set column_height [expr {2 * $step + $macro_height}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set y [expr {round(($column_bottom + 2 * $step) / $grid) * $grid}]

# flush with the west edge of the core, mirrored so that the pins face east
foreach inst $column {
  if {$y < $core_bottom || $y + $macro_height > $core_top} {
    utl::error FLW 9202 "the SRAM column does not fit the core height"
  }
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  set y [expr {$y - $step}]
}
