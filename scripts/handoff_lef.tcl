source [file dirname [info script]]/handoff_common.tcl
read_reference $::env(HANDOFF_REFERENCE)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $reference(block)]
if {$master eq "NULL"} {
  readback_fail "no macro $reference(block) in $::env(HANDOFF_LEF)"
}
if {[$master getType] ne "BLOCK"} {
  readback_fault "class [$master getType], not BLOCK"
}

# size against the die
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
if {abs($width - $reference(width)) > 0.0005 || abs($height - $reference(height)) > 0.0005} {
  readback_fault [format "size %.4f x %.4f um, die %.4f x %.4f um" $width $height $reference(width) $reference(height)]
}

# every pin with its direction and use, and with a shape inside the macro
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set found $name [list [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        readback_fault "pin $name has a shape outside the macro"
      }
    }
  }
  if {$shapes == 0} {
    readback_fault "pin $name has no shape"
  }
}
compare_pins $found

readback_end "$reference(block) LEF [file tail $::env(HANDOFF_LEF)]"
