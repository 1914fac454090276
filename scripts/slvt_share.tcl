set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set limit [setting SLVT_LIMIT_PCT 25]
set known_macros [setting SLVT_MACROS "rtu_lane fakeram7_64x256 fakeram_256x128"]
set inputs [setting SLVT_INPUTS ""]
if {![llength $inputs]} {
  puts "FAIL SLVT_INPUTS names no database or netlist"
  exit 1
}

proc signal_terms {master} {
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Each instance as {master count}: a database's own, or a flat netlist's,
# whose masters come from the kit's LEF.
proc database_masters {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  return [list $db [$block getName] $masters]
}

proc netlist_masters {file} {
  set channel [open $file]
  set modules {}
  set masters {}
  set number 0
  set unparsed {}
  set open 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]

    # the rest of a statement that started on an earlier line
    if {$open} {
      set open [expr {![string match *\;* $text]}]
      continue
    }
    if {$text eq "" || [string match //* $text] || [regexp {^(\(\*.*\*\)|/\*.*\*/)$} $text] || $text eq "endmodule"} continue

    set keyword [lindex [split $text " \t(;"] 0]
    if {$keyword eq "module"} {
      lappend modules [lindex [split $text " \t(;"] 1]
    } elseif {$keyword ni {input output inout wire reg assign supply0 supply1}} {
      if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text -> master]} {
        lappend unparsed "$number: $text"
        continue
      }
      dict incr masters $master
    }
    set open [expr {![string match *\;* $text]}]
  }
  close $channel
  if {[llength $unparsed]} {
    error "[llength $unparsed] lines not understood in $file, such as [lindex $unparsed 0]"
  }
  if {[llength $modules] != 1} {
    error "$file holds [llength $modules] modules, and a flat netlist has one"
  }
  return [list [lindex $modules 0] $masters]
}

set lef_db ""
proc kit_master {name} {
  global lef_db
  if {$lef_db eq ""} {
    set lef_db [odb::dbDatabase_create]
    set lef /opt/orfs/flow/platforms/asap7/lef
    odb::read_lef $lef_db $lef/asap7_tech_1x_201209.lef
    foreach file [glob $lef/asap7sc7p5t_28_*_1x_220121a.lef] {
      odb::read_lef $lef_db $file
    }
  }
  return [$lef_db findMaster $name]
}

set rows {}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
    continue
  }
  if {[catch {
    if {[string match *.odb $file]} {
      lassign [database_masters $file] db level masters
      set find [list $db findMaster]
    } else {
      lassign [netlist_masters $file] level masters
      set find kit_master
    }
  } message]} {
    fail $message
    continue
  }

  # standard cells by threshold voltage, macros and physical cells apart
  set cells 0
  set area 0.0
  set slvt_cells 0
  set slvt_area 0.0
  set physical 0
  set macros {}
  set unknown {}
  dict for {name count} $masters {
    set master [{*}$find $name]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
      if {$master ne "NULL" && ![$master isBlock] && ![signal_terms $master]} {
        incr physical $count
      } elseif {($master ne "NULL" && [$master isBlock]) || $name in $known_macros} {
        lappend macros "$name x$count"
      } else {
        lappend unknown $name
      }
      continue
    }
    if {$master eq "NULL"} {
      lappend unknown $name
      continue
    }
    if {![signal_terms $master]} {
      incr physical $count
      continue
    }
    set units [[$master getLib] getDbUnitsPerMicron]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells $count
    set area [expr {$area + $count * $size}]
    if {$flavour eq "SL"} {
      incr slvt_cells $count
      set slvt_area [expr {$slvt_area + $count * $size}]
    }
  }
  if {[llength $unknown]} {
    fail "$file: cells not in the kit, such as [lrange $unknown 0 4]"
    continue
  }
  if {!$cells} {
    fail "$file: no standard cell"
    continue
  }

  set count_pct [expr {100.0 * $slvt_cells / $cells}]
  set area_pct [expr {100.0 * $slvt_area / $area}]
  set result pass
  if {$count_pct > $limit || $area_pct > $limit} {
    set result fail
    fail [format "%s: SLVT is %.2f%% of the cells and %.2f%% of their area, over %s%%" $level $count_pct $area_pct $limit]
  }
  lappend rows [list $level $cells $slvt_cells [format %.2f $count_pct] [format %.2f $area] [format %.2f $slvt_area] \
                  [format %.2f $area_pct] $result]
  puts "$level: $physical physical cells left out, macros [expr {[llength $macros] ? [join $macros {, }] : {none}}]"
}

set format "%-10s %8s %8s %8s %12s %12s %8s %-6s"
puts [format $format level cells SLVT "SLVT %" "area um2" "SLVT um2" "area %" result]
foreach row $rows {
  puts [format $format {*}$row]
}
puts "limit $limit% of the standard cells of each level, by count and by area"
if {$failures} {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
exit 0
