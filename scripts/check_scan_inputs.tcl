# Shows that scan data reaches no state while scan_en is low: every sink of a
# scan_in port, through buffers and inverters only, must be the SI pin of a
# scan flip-flop whose SE is on the scan_en net, or the scan_in pin of a
# hardened lane. The top's constraints rest on this for their setup-only false
# path from scan_in into the lanes in func, bist and flow.
#
# SCAN_INPUTS_DB: the database to read
# SCAN_INPUTS_FAULT: if 1, one flip-flop's D input is first moved onto the
# first scan_in net, so that the check must fail
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

if {![info exists ::env(SCAN_INPUTS_DB)] || ![file exists $::env(SCAN_INPUTS_DB)]} {
  puts "FAIL SCAN_INPUTS_DB names no database"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SCAN_INPUTS_DB)
set block [[$db getChip] getBlock]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]}]
}

# The nets of a port's repeater tree, and the input pins at its leaves.
proc port_tree {bterm} {
  set nets {}
  set leaves {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend leaves $iterm
      }
    }
    foreach other [$net getBTerms] {
      if {$other ne $bterm && [$other getIoType] eq "OUTPUT"} {
        lappend leaves $other
      }
    }
  }
  return [list $nets $leaves]
}

set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
  puts "FAIL no scan_en port"
  exit 1
}
set enable_nets [lindex [port_tree $enable] 0]

set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend inputs $bterm
  }
}
if {![llength $inputs]} {
  puts "FAIL no scan_in port"
  exit 1
}
set inputs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inputs]

if {[info exists ::env(SCAN_INPUTS_FAULT)] && $::env(SCAN_INPUTS_FAULT) eq "1"} {
  set victim ""
  foreach inst [$block getInsts] {
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      set victim [$inst findITerm D]
      break
    }
  }
  if {$victim eq ""} {
    puts "FAIL no flip-flop to move for the fault"
    exit 1
  }
  $victim disconnect
  $victim connect [[lindex $inputs 0] getNet]
  puts "fault: [[$victim getInst] getName]/D moved onto [[lindex $inputs 0] getName]"
}

set sinks 0
foreach bterm $inputs {
  set leaves [lindex [port_tree $bterm] 1]
  if {![llength $leaves]} {
    fail "[$bterm getName] reaches no pin"
  }
  foreach leaf $leaves {
    if {[string match *dbBTerm* $leaf]} {
      fail "[$bterm getName] reaches the output [$leaf getName] without a flip-flop"
      continue
    }
    set inst [$leaf getInst]
    set master [[$inst getMaster] getName]
    set pin [[$leaf getMTerm] getName]
    incr sinks
    if {[string match {SDF*} $master] && $pin eq "SI"} {
      set select [[$inst findITerm SE] getNet]
      if {$select eq "NULL" || ![dict exists $enable_nets [$select getName]]} {
        fail "[$bterm getName] reaches [$inst getName]/SI, whose SE is not on scan_en"
      }
    } elseif {$master eq "rtu_lane" && [string match {scan_in*} $pin]} {
    } else {
      fail "[$bterm getName] reaches [$inst getName]/$pin ($master)"
    }
  }
}
if {$failures} {
  puts "check_scan_inputs: $failures failures"
  exit 1
}
puts "check_scan_inputs: [llength $inputs] scan inputs reach $sinks pins, each an SI pin with SE on scan_en or a lane's scan_in"
exit 0
