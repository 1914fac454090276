# The final stage has copied 5_route.odb to 6_1_fill.odb. It is removed
# first, so that a failed ECO leaves no database for 6_report.
set results $::env(RESULTS_DIR)
file delete $results/6_1_fill.odb
foreach name [glob -nocomplain -directory $results eco_*] {
  file delete $name
}

# Each step of flow/scripts/eco.tcl runs in a session of its own, at 6
# threads whatever NUM_CORES is, so that the detailed route repeats exactly.
# A step that stops leaves its round unkept, and the ECO ends on the last
# round kept. On the trial top, the second round's repair stopped with
# RSZ-0074 on a net routed globally again, after a first round had taken
# setup from -75.0 to -2.6 ps.
proc eco_step {step round input {try 1} {repair 1}} {
  set ::env(ECO_STEP) $step
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $input
  set ::env(ECO_TRY) $try
  set ::env(ECO_REPAIR) $repair
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads 6 [file dirname [info script]]/eco.tcl \
                >@ stdout 2>@ stderr} message]} {
    utl::warn FLW 9638 "eco: $step of round $round (try $try) stopped: $message"
    return 0
  }
  return 1
}

# corner, setup and hold slack, slew and capacitance violators, and clock
# pins over the limit behind a buffer that the ECO sizes
proc eco_figures {round} {
  set file $::env(RESULTS_DIR)/eco_$round.txt
  if {![file exists $file]} {
    utl::error FLW 9619 "eco: no figures of round $round ($file)"
  }
  set channel [open $file]
  set figures [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $figures
}

proc eco_misses {figures {clock_pins 1}} {
  set misses 0
  dict for {corner values} $figures {
    lassign $values setup hold slew capacitance clock
    incr misses [expr {($setup < 0) + ($hold < 0) + $slew + $capacitance + $clock_pins * $clock}]
  }
  return $misses
}

# What a round made worse than the database it started from: a check that
# met and now misses, or a missed setup or hold more than 1 ps worse. Slew
# and capacitance counts may grow where they already missed, since the next
# round repairs them. On the lane, one first round left 9 slew violators on
# the test-enable nets where there were 7, with setup from -14.9 to +15.8 ps.
# Clock pins over 60 ps at the slow corners stand in for sign-off's limit
# at the typical corner, and they do not count here.
proc eco_worse {before after} {
  set worse {}
  dict for {corner values} $after {
    foreach check {setup hold} value [lrange $values 0 1] old [lrange [dict get $before $corner] 0 1] {
      if {$value < 0 && ($old >= 0 || $value < $old - 1.0)} {
        lappend worse "$corner $check $value ps from $old ps"
      }
    }
    foreach check {slew capacitance} value [lrange $values 2 3] old [lrange [dict get $before $corner] 2 3] {
      if {$old == 0 && $value > 0} {
        lappend worse "$corner $value $check violators from none"
      }
    }
  }
  return $worse
}

if {![eco_step measure 0 5_route.odb]} {
  utl::error FLW 9639 "eco: the routed database could not be measured"
}
set kept_figures [eco_figures 0]
set kept 5_route.odb
# A level that names collar pins (COLLAR_PINS) runs the first routed round
# even without a miss, since that round merges them.
set collar [env_var_exists_and_non_empty COLLAR_PINS]
if {[eco_misses $kept_figures] == 0 && !$collar} {
  utl::info FLW 9604 "eco: no setup, hold, slew, capacitance or clock-pin slew miss, 6_1_fill.odb is the routed database unchanged"
}

# Round 1 swaps cells on failing paths to a faster threshold voltage, which
# keeps every wire, so it needs no route. The swap step chooses the swaps,
# and the apply step makes them on the routed database and checks that
# every wire is kept. The round is kept if no figure came out worse.
if {[eco_misses $kept_figures 0] > 0} {
  if {[eco_step swap 1 $kept] && [file exists $results/eco_1_swaps.txt]} {
    if {![eco_step apply 1 $kept] || ![file exists $results/eco_1.odb]} {
      utl::warn FLW 9612 "eco: round 1 not kept, its swaps could not be applied with every wire kept"
    } elseif {![eco_step measure 1 eco_1.odb]} {
      utl::warn FLW 9612 "eco: round 1 not kept, it could not be measured"
    } else {
      set figures [eco_figures 1]
      set worse [eco_worse $kept_figures $figures]
      if {[llength $worse]} {
        utl::warn FLW 9612 "eco: round 1 not kept, worse at [join $worse {, }]"
      } else {
        utl::info FLW 9617 "eco: round 1 kept"
        set kept eco_1.odb
        set kept_figures $figures
      }
    }
  } else {
    utl::info FLW 9654 "eco: round 1 swapped no cell"
  }
}

# Rounds 2 and 3 repair on the extraction of the database before them,
# route only the nets that repair touched, and are kept if no figure came
# out worse. Round 2 merges the collar pins too; where nothing else misses,
# it does only that. Round 3 repairs the setup, hold, slew and capacitance
# misses that round 2's route left. Clock pins on a leaf that the ECO sizes
# are left to round 2.
foreach round {2 3} {
  set misses [eco_misses $kept_figures [expr {$round == 2}]]
  if {$misses == 0 && !($round == 2 && $collar)} {
    break
  }
  set repair [expr {$misses > 0}]

  # A try that stops on a net which the next try can mend names that net,
  # and the next try starts again in a new session: repair on a net whose
  # guides miss a pin (RSZ-0074), the detailed route on a pin without an
  # access point (DRT-1231) or on violations that it leaves. A route that
  # has not ended clean by its fifth try leaves the round unkept.
  for {set try 1} {$try <= 8} {incr try} {
    file delete $results/eco_${round}_retry.txt
    if {![eco_step repair $round $kept $try $repair] || ![file exists $results/eco_${round}_retry.txt]} {
      break
    }
  }
  if {[file exists $results/eco_${round}_retry.txt]} {
    utl::warn FLW 9634 "eco: round $round was not repaired in 8 tries"
  }
  if {![file exists $results/eco_${round}_placed.odb]} {
    break
  }

  set input eco_${round}_placed.odb
  for {set try 1} {$try <= 5} {incr try} {
    file delete $results/eco_${round}_retry.txt
    if {![eco_step route $round $input $try $repair] || ![file exists $results/eco_${round}_retry.txt]} {
      break
    }
    set input eco_${round}_pins.odb
  }
  if {![file exists $results/eco_$round.odb]} {
    utl::warn FLW 9626 "eco: round $round was not routed"
    break
  }

  if {![eco_step measure $round eco_$round.odb]} {
    utl::warn FLW 9612 "eco: round $round not kept, it could not be measured"
    break
  }
  set figures [eco_figures $round]
  set worse [eco_worse $kept_figures $figures]
  if {[llength $worse]} {
    utl::warn FLW 9612 "eco: round $round not kept, worse at [join $worse {, }]"
    break
  }
  utl::info FLW 9617 "eco: round $round kept"
  set kept eco_$round.odb
  set kept_figures $figures
}

file copy -force $results/$kept $results/6_1_fill.odb
utl::info FLW 9627 "eco: 6_1_fill.odb is $kept"
unset ::env(ECO_STEP) ::env(ECO_ROUND) ::env(ECO_INPUT) ::env(ECO_TRY) ::env(ECO_REPAIR)
