source [file dirname [info script]]/handoff_common.tcl
read_reference $::env(HANDOFF_REFERENCE)

read_liberty $::env(HANDOFF_LIBERTY)
set cell [lindex [get_lib_cells -quiet */$reference(block)] 0]
if {$cell eq ""} {
  readback_fail "no cell $reference(block) in $::env(HANDOFF_LIBERTY)"
}

# area against the die, within the float precision of the library
set area [get_property $cell area]
set die_area [expr {$reference(width) * $reference(height)}]
if {abs($area - $die_area) > 0.1} {
  readback_fault [format "area %.3f um2, die %.3f um2" $area $die_area]
}

# supply pins from the library
set found {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    dict set found [get_full_name $port] [list inout [get_property $port direction]]
  }
}
$ports finish

# signal pins from an instance of the cell, every one tied to a port
set buses {}
set wrapper_ports {}
dict for {name expected} $reference(pins) {
  if {[lindex $expected 1] in {power ground}} continue
  set direction [lindex $expected 0]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set buses $base [list $direction $bit $bit]
      lappend wrapper_ports $base
    }
  } else {
    dict set buses $name [list $direction {} {}]
    lappend wrapper_ports $name
  }
}
set wrapper $::env(HANDOFF_WRAPPER)
set channel [open $wrapper w]
puts $channel "module $reference(block)_wrapper ([join $wrapper_ports {, }]);"
dict for {name range} $buses {
  lassign $range direction low high
  puts $channel [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $channel "  $reference(block) u_view ([join [lmap name $wrapper_ports {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design $reference(block)_wrapper

foreach pin [get_pins u_view/*] {
  dict set found [get_property $pin lib_pin_name] [list [get_property $pin direction] signal]
}
compare_pins $found

readback_end "$reference(block) Liberty [file tail $::env(HANDOFF_LIBERTY)]"
