set failures {}

proc fail {item detail} {
  global failures
  lappend failures $item
  puts "FAIL $item: $detail"
}

proc pass {item detail} {
  puts "ok   $item: $detail"
}

foreach name {CHECK_DB CHECK_SDC LIB_FILES} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: every warning while reading, such as an object that matches
# nothing, is taken as an error
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set log [utl::teeStringEnd]
set problems [regexp -all -inline -line {^.*(WARNING|ERROR|Error|Warning).*$} $log]
if {$read_error} {
  lappend problems $message
}
if {[llength $problems]} {
  fail constraints "[llength $problems] messages reading $::env(CHECK_SDC): [lindex $problems 0]"
} else {
  pass constraints "$::env(CHECK_SDC) read without a warning"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift the registers behind a gate would show as unclocked. Here the
# scan flops take scan_en = 1 on their own SE pins instead, and the gates are
# left free.
set held_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sta::pin_sim_logic_value [get_pins [$inst getName]/SE]] eq "1"} {
    incr held_gates
  }
}
if {$held_gates} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  puts "note setup: scan_en = 1 moved from $held_gates clock gates to [llength $scan_enables] scan flops"
}

utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set problems [regexp -all -inline -line {^.*(Warning|WARNING|Error|ERROR).*$} $log]
if {[llength $problems]} {
  fail setup "[lindex $problems 0]"
} else {
  pass setup "check_setup is clean"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  fail macros "no macro in the design"
} elseif {[llength $bad]} {
  fail macros "[llength $bad] problems, [join [lrange $bad 0 2] {; }]"
} else {
  pass macros "[llength $macros] macros fixed, inside the core, on grid, apart"
}

# supplies: the stored connection rules put every supply pin on a net of
# its kind (the flow itself applies them to new buffers only at the end)
global_connect
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $bad]} {
  fail supplies "[llength $bad] supply pins off their net, [join [lrange $bad 0 2] {; }]"
} else {
  pass supplies "every supply pin is on a net of its kind"
}

# The grid must reach every macro and tap. Cells are not legal yet after
# global placement, so they are left out of this check.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} continue
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net [$net getName]} message]
  set log [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $log]
  if {$grid_error || [llength $problems]} {
    fail grid "[$net getName]: [lindex [concat $problems [list $message]] 0]"
  } else {
    pass grid "[$net getName] reaches every macro and tap"
  }
}

if {[llength $failures]} {
  puts "lane placement check failed: [join $failures {, }]"
  exit 1
}
puts "lane placement check passed"
