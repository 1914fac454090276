set block [ord::get_db_block]

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# At the top, the first scan ports are its own chains and the rest pass
# through the lanes, so the flow gives the count.
if {[info exists ::env(SCAN_OWN_CHAINS)]} {
  set chains $::env(SCAN_OWN_CHAINS)
} else {
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
}
if {!$chains || ![llength $flops]} {
  utl::error FLW 9401 "nothing to stitch: $chains chains, [llength $flops] scan flops"
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
utl::info FLW 9402 "[llength $flops] scan flops on $chains chains of at most $length"

# Flops are taken in groups by clock net, so that a shift path stays inside
# one gated branch of the tree, where skew is small, and crosses branches
# only where one group ends. Groups are ordered by their centres from south
# to north, and each group snakes through its own flops in rows 5 um high.
# The sequence is then cut into chains of equal length.
set groups [dict create]
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
}
set centres {}
dict for {net members} $groups {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 2]
  }
  lappend centres [list $net [expr {$sum / [llength $members]}]]
}
set row [expr {5 * [$block getDbUnitsPerMicron]}]
set sequence {}
foreach entry [lsort -integer -index 1 $centres] {
  set members {}
  foreach member [dict get $groups [lindex $entry 0]] {
    lappend members [linsert $member end [expr {[lindex $member 2] / $row}]]
  }
  foreach band [lsort -integer -unique [lmap member $members {lindex $member 3}]] {
    set in_band [lsearch -all -inline -integer -index 3 $members $band]
    if {$band % 2} {
      lappend sequence {*}[lsort -integer -decreasing -index 1 $in_band]
    } else {
      lappend sequence {*}[lsort -integer -increasing -index 1 $in_band]
    }
  }
}
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend order [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# A chain must not end on a flop that already drives a port, because the
# scan_out port would then share its net.
proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

proc output_net {inst block} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# The scan_out ports are tied low in the RTL. Their tie cells and buffers
# go, and each port moves to the last flop of its chain.
proc free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} break
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      utl::error FLW 9404 "[$bterm getName] is driven by [$driver getName], not by a tie"
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain position instance (SI from the previous QN, every stage inverts)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set last [expr {[llength $members] - 1}]
  for {set back $last} {$back >= 0 && [drives_port [lindex $members $back 0]]} {incr back -1} {}
  if {$back < 0} {
    utl::error FLW 9403 "every flop of chain $chain drives a port"
  }
  if {$back != $last} {
    set members [concat [lreplace $members $back $back] [list [lindex $members $back]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst $block]
    puts $list_file "$chain $position [$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  free_port $scan_out
  $scan_out connect $previous
}
close $list_file
