set failures {}

proc fail {item detail} {
  global failures
  lappend failures $item
  puts "FAIL $item: $detail"
}

proc pass {item detail} {
  puts "ok   $item: $detail"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach name {CHECK_DB START_DB MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# utilization at the start, from the netlist that enters the floorplan
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $start_area / $core_area}]
if {abs($utilization - 52.0) > 1.0} {
  fail utilization [format "%.1f%% at the start, against 52%% (within 1 point)" $utilization]
} else {
  pass utilization [format "%.1f%% at the start (cells and macros over the core)" $utilization]
}

# outline
set ratio [expr {double(max([$core dx], [$core dy])) / min([$core dx], [$core dy])}]
if {$ratio > 1.5} {
  fail aspect [format "core %.2f x %.2f um is %.2f:1, over 1.5:1" [um [$core dx]] [um [$core dy]] $ratio]
} else {
  pass aspect [format "core %.2f x %.2f um, %.2f:1" [um [$core dx]] [um [$core dy]] $ratio]
}

# macros: a column on the west edge of the core, pins facing east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin]} {
    lappend bad "[$inst getName] is [format %.3f [um [expr {[$box xMin] - [$core xMin]}]]] um off the west edge of the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] != [$box xMax]} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName] is not on the east edge of the macro ([$inst getOrient])"
      break
    }
  }
}
if {[llength $macros] != 3} {
  fail macros "[llength $macros] macros, expected the three SRAMs"
} elseif {[llength $bad]} {
  fail macros "[llength $bad] problems, [join [lrange $bad 0 2] {; }]"
} else {
  pass macros "3 SRAMs flush with the west edge, pins facing east"
}

# keep-outs: no row and no cell within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend bad "row [$row getName] inside the halo of [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set area [$other getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend bad "[$other getName] inside the halo of [$inst getName]"
    }
  }
}
if {[llength $bad]} {
  fail keepout "[llength $bad] intrusions, [join [lrange $bad 0 2] {; }]"
} else {
  pass keepout [format "no row or cell within %.1f x %.1f um of a macro" $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}

# pins: all on the east edge, groups apart, clk near the middle
set groups {
  results {res_*}
  steps {step_*}
  configuration {cfg_* busy drop}
  clock {clk rst_n}
  scan {scan_*}
  bist {bist_*}
  objects {obj_*}
  admission {adm_*}
  hits {hit_*}
}
set bad {}
array set span {}
set clock_y ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend bad "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMax] != [$die xMax]} {
    lappend bad "$name is not on the east edge"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$name eq "clk"} {
    set clock_y $y
  }
  set group ""
  foreach {candidate patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq ""} {
    lappend bad "$name belongs to no interface group"
    continue
  }
  if {[info exists span($group)]} {
    lassign $span($group) low high
    set span($group) [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    set span($group) [list $y $y]
  }
}
foreach first [array names span] {
  foreach second [array names span] {
    if {$first >= $second} continue
    lassign $span($first) low high
    lassign $span($second) other_low other_high
    if {$low <= $other_high && $other_low <= $high} {
      lappend bad "the $first and $second pins interleave"
    }
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {$clock_y eq ""} {
  lappend bad "clk has no pin"
} elseif {abs($clock_y - $middle) > 0.1 * [$die dy]} {
  lappend bad [format "clk is %.1f um from the middle of the edge" [um [expr {abs($clock_y - $middle)}]]]
}
if {[llength $bad]} {
  fail pins "[llength $bad] problems, [join [lrange $bad 0 2] {; }]"
} else {
  pass pins "every signal pin on the east edge, [array size span] groups apart, clk [format %.1f [um [expr {$clock_y - $middle}]]] um from the middle"
}

# scan: every flop a scan flop, each on exactly one chain of at most 500,
# and every scan flop and clock gate with its test enable on scan_en
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set bad {}
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend bad "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [source_port [$enable getNet]] ne "scan_en"} {
    lappend bad "[$inst getName]/SE is not driven from scan_en"
  }
}

set chains 0
set longest 0
set on_chain {}
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next {}
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          lappend next $sink
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      lappend bad "chain $chains splits or stops after $length flops ([llength $next] scan loads)"
      break
    }
    set sink [lindex $next 0]
    if {[string match *dbBTerm* $sink]} {
      set end [$sink getName]
      break
    }
    set flop [$sink getInst]
    if {[dict exists $on_chain $flop]} {
      lappend bad "[$flop getName] is on chains [dict get $on_chain $flop] and $chains"
      break
    }
    dict set on_chain $flop $chains
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chains\]"} {
    lappend bad "chain $chains ends at '$end', not at scan_out\[$chains\]"
  }
  set longest [expr {max($longest, $length)}]
  incr chains
}
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    lappend bad "[$inst getName] is on no chain"
  }
}
if {$longest > 500} {
  lappend bad "a chain holds $longest flops, over 500"
}
if {!$chains} {
  lappend bad "no scan_in ports"
}
if {[llength $bad]} {
  fail scan "[llength $bad] problems, [join [lrange $bad 0 2] {; }]"
} else {
  pass scan "[llength $scan_flops] scan flops on $chains chains of at most $longest, $gates clock gates, every SE from scan_en"
}

# routing layers: M6 at most for signals, supply pins on M6
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit [[$tech findLayer M6] getRoutingLevel]
set bad {}
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > $limit} {
  lappend bad "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level != $limit} {
          lappend bad "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      } elseif {$level > $limit} {
        lappend bad "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend bad "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
if {[llength $bad]} {
  fail layers "[llength $bad] problems, [join [lrange $bad 0 2] {; }]"
} else {
  pass layers "routing up to $::env(MAX_ROUTING_LAYER), supply pins on M6, nothing above"
}

if {[llength $failures]} {
  puts "lane floorplan check failed: [join $failures {, }]"
  exit 1
}
puts "lane floorplan check passed"
