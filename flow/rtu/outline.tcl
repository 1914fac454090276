# The outline follows the lane: two lanes and the spine across, two lanes and
# the channel up, and a strip at the south and north edges for the port wiring.
set db [ord::get_db]
set lane [$db findMaster rtu_lane]
if {$lane eq "NULL"} {
  utl::error FLW 9501 "no rtu_lane abstract is loaded"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site [$found getWidth]
    set row [$found getHeight]
  }
}

proc on_grid {length step} {
  expr {int(ceil(double($length) / $step - 1e-6)) * $step}
}

set lane_width [on_grid [$lane getWidth] $site]
set lane_height [on_grid [$lane getHeight] $row]
set spine [on_grid [expr {round($::env(SPINE_WIDTH) * $dbu)}] $site]
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu / double($row)) * $row}]
set strip [expr {round($::env(PORT_STRIP) * $dbu / double($row)) * $row}]
set inset [expr {4 * $row}]

set core_width [expr {2 * $lane_width + $spine}]
set core_height [expr {2 * $lane_height + $channel + 2 * $strip}]
set die_width [expr {$core_width + 2 * $inset}]
set die_height [expr {$core_height + 2 * $inset}]

proc um {length} {
  format %.3f [expr {double($length) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

set ::env(DIE_AREA) "0 0 [um $die_width] [um $die_height]"
set ::env(CORE_AREA) "[um $inset] [um $inset] [um [expr {$inset + $core_width}]] [um [expr {$inset + $core_height}]]"
utl::info FLW 9502 "die $::env(DIE_AREA), core $::env(CORE_AREA)"

# the floorplan's timing repair sets no dont-use list of its own
source [file join [file dirname [info script]] .. scripts floorplan_dont_use.tcl]
