set block [ord::get_db_block]

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || ![llength $flops]} {
  utl::error FLW 9401 "nothing to stitch: $chains chains, [llength $flops] scan flops"
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
utl::info FLW 9402 "[llength $flops] scan flops on $chains chains of at most $length"

# Each chain takes a horizontal band of flops. It runs west along the upper
# half of its band and back east along the lower half, so that both of its
# ends lie on the east side, where the scan pins are.
set order {}
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend order [concat $upper $lower]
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
