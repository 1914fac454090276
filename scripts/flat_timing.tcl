set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [file normalize [setting FLAT_OUT build/flat/timing]]
file mkdir $out

# Without FLAT_MODE this is the driver: one session for each mode and corner,
# since a session with several corners mixes their clock latencies.
if {![info exists ::env(FLAT_MODE)]} {
  set sessions {}
  foreach mode [setting FLAT_MODES "func bist shift"] {
    foreach corner [setting FLAT_CORNERS "slow fast"] {
      lappend sessions $mode $corner
    }
  }

  set failed 0
  set rows {}
  set reasons {}
  foreach {mode corner} $sessions {
    set folder $out/${mode}_$corner
    file delete -force $folder
    file mkdir $folder
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set started [clock seconds]
    set code [catch {exec [info nameofexecutable] -no_init -exit -threads [setting FLAT_THREADS 4] $script \
                       > $folder/session.log 2>@1} message]
    set seconds [expr {[clock seconds] - $started}]
    if {[file exists $folder/result.txt]} {
      set channel [open $folder/result.txt]
      set result [string trim [read $channel]]
      close $channel
    } else {
      set result "- - - - - - - crash"
    }
    if {$code || [lindex $result end] ne "pass"} {
      set failed 1
      if {[lindex $result end] eq "pass"} {
        set result [lreplace $result end end crash]
      }
    }
    lappend rows [list $mode $corner {*}$result ${seconds}s]
    set channel [open $folder/session.log]
    foreach line [split [read $channel] \n] {
      if {[string match "FAIL *" $line] || [string match "Error*" $line] || [string match "worst *" $line]} {
        lappend reasons "$mode $corner: $line"
      }
    }
    close $channel
  }

  set header [list mode corner "setup WNS" "setup TNS" "ends" "hold WNS" "hold TNS" "ends" "unconstrained" result time]
  set layout "%-6s %-6s %10s %12s %7s %9s %12s %7s %14s %-7s %6s"
  set lines [list [format $layout {*}$header]]
  foreach row $rows {
    lappend lines [format $layout {*}$row]
  }
  lappend lines "Times are in ps. Ends counts the endpoints with negative slack."
  if {[setting FLAT_WITHOUT_SPEF 0]} {
    lappend lines "no parasitics were read, so these are not sign-off figures"
  }
  if {[setting FLAT_IDEAL_CLOCKS 0]} {
    lappend lines "clocks are ideal, so these are not sign-off figures"
  }
  if {[setting FLAT_PERIOD_PS ""] ne ""} {
    lappend lines "clock period forced to [setting FLAT_PERIOD_PS ""] ps"
  }
  lappend lines {*}$reasons
  lappend lines [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
  set channel [open $out/summary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit $failed
}

set mode $::env(FLAT_MODE)
set corner [setting FLAT_CORNER slow]
set folder $out/${mode}_$corner
file mkdir $folder
file delete -force $folder/result.txt
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

proc finish {result} {
  set channel [open $::folder/result.txt w]
  puts $channel $result
  close $channel
  exit [expr {[lindex $result end] ne "pass"}]
}

# inputs
set top_netlist [setting FLAT_TOP_NETLIST build/rtu/results/asap7/rtu/base/6_final.v]
set lane_netlist [setting FLAT_LANE_NETLIST build/rtu_lane/results/asap7/rtu_lane/base/6_final.v]
if {$corner ni {slow fast}} {
  problem "corner $corner is neither slow nor fast"
  finish "- - - - - - - fail"
}
set process [dict get {slow SS fast FF} $corner]
set top_spef [file join [setting FLAT_TOP_PARASITICS build/signoff/rtu/parasitics] $process.spef]
set lane_spef [file join [setting FLAT_LANE_PARASITICS build/signoff/rtu_lane/parasitics] $process.spef]
set without_spef [setting FLAT_WITHOUT_SPEF 0]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set sdc constraints/rtu_$mode.sdc
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

if {$mode ni {func bist shift}} {
  problem "mode $mode is none of func, bist, shift"
}
set needed [list $top_netlist $lane_netlist $sdc]
if {!$without_spef} {
  lappend needed $top_spef $lane_spef
}
foreach file $needed {
  if {![file readable $file]} {
    problem "missing $file"
  }
}
if {[llength $problems]} {
  finish "- - - - - - - fail"
}

# Liberty of the corner. The clock gates' falling arc is conditioned on
# (ENA + !ENA * SE), which disables the default arc, so a gate held open by
# scan_en would pass no rising edge and leave its registers untimed in shift.
# A copy without that condition is read instead.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/asap7sc7p5t_$name
  }
  set sequential asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  set channel [open $platform/$sequential]
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    problem "no clock-gate arc to mend in $sequential"
  }
  set copy $out/liberty/${mode}_$corner.$sequential
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $platform/fakeram7_64x256.lib
read_liberty $platform/fakeram_256x128.lib

# netlists, linked flat through the lanes
read_verilog $top_netlist
read_verilog $lane_netlist
link_design rtu

foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {![llength $instance]} {
    problem "no instance $lane in the top netlist"
  } elseif {[$instance is_leaf]} {
    problem "$lane is a leaf cell, not the lane netlist"
  } elseif {[get_full_name [$instance cell]] ne "verilog/rtu_lane"} {
    problem "$lane is a [get_full_name [$instance cell]], not rtu_lane from the lane netlist"
  } else {
    set count [llength [get_cells $lane/*]]
    dict set lane_cells $lane $count
    if {!$count} {
      problem "$lane holds no cell"
    }
  }
}
if {[info exists lane_cells] && [llength [lsort -unique [dict values $lane_cells]]] > 1} {
  problem "the lanes hold different cell counts: $lane_cells"
}

# A leaf without Liberty is a module that neither netlist defines. Physical
# cells (taps, fill) have no pins and are only counted.
set leaves 0
set pinless 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_full_name [$instance cell]])"
  } else {
    incr pinless
  }
}
puts "linked $leaves leaf cells, $pinless of them without pins or Liberty"
if {[llength $unlinked]} {
  problem "[llength $unlinked] cells have no Liberty or module, such as [lrange $unlinked 0 4]"
}

# parasitics, the lane's once for each copy
proc read_parasitics {file args} {
  set done [with_output_to_variable log [list read_spef {*}$args $file]]
  set channel [open $::folder/spef.log a]
  puts $channel $log
  close $channel
  set unmatched [regexp -all -line {^Warning.* not found} $log]
  if {$done ne "1"} {
    problem "read_spef $args $file: $done"
  } elseif {$unmatched} {
    problem "read_spef $args $file: $unmatched names that the netlist lacks, see $::folder/spef.log"
  }
}

if {!$without_spef} {
  file delete $folder/spef.log
  read_parasitics $top_spef
  foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
  }
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set channel [open $folder/parasitics.rpt w]
  puts $channel $report
  close $channel
  # A driver whose net has no load (dummy clock loads, unused inputs) needs none.
  set unannotated {}
  set dangling 0
  foreach line [split $report \n] {
    if {[string match "*partially*" $line]} break
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL} || ![llength [sta::net_load_pins $net]]} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    problem "report_parasitic_annotation gave no count, see $folder/parasitics.rpt"
  } elseif {[llength $unannotated]} {
    problem "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4], see $folder/parasitics.rpt"
  }
  puts "$dangling drivers without loads and without parasitics"
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    problem "report_parasitic_annotation gave no partial count, see $folder/parasitics.rpt"
  } elseif {$partial > 0} {
    problem "$partial drivers have partial parasitics, see $folder/parasitics.rpt"
  }
}

# The fault test shortens the clock in place of the SDC's period.
if {[setting FLAT_PERIOD_PS ""] ne ""} {
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    set at [lsearch -exact $args -period]
    lset args [expr {$at + 1}] $::env(FLAT_PERIOD_PS)
    uplevel 1 [list sdc_create_clock {*}$args]
  }
}

# Port budgets count from the mean clock arrival at the registers. Read flat,
# the lanes' own registers join that mean and move it, by about 25 ps at the
# fast corner, so the budgets are counted instead from the register that the
# top's own sign-off session took for this mode and corner, as its applied
# constraints give it. The top's registers sit on the same tree in both
# sessions.
set reference_sdc [file join [setting FLAT_PORT_REFERENCE build/signoff/rtu/timing] $mode $process effective.sdc]
set port_reference ""
if {$ideal_clocks} {
  # without a tree the budgets count from the clock itself
} elseif {![file readable $reference_sdc]} {
  problem "no port reference: missing $reference_sdc"
  finish "- - - - - - - fail"
} else {
  set channel [open $reference_sdc]
  set applied [read $channel]
  close $channel
  set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $applied]]
  if {[llength $pins] != 1} {
    problem "no port reference: [llength $pins] reference pins in $reference_sdc"
    finish "- - - - - - - fail"
  }
  regexp {\{([^\}]+)\}} [lindex $pins 0] -> port_reference
  if {![llength [get_pins -quiet $port_reference]]} {
    problem "no port reference: $port_reference from $reference_sdc is not a pin of the flat netlist"
    finish "- - - - - - - fail"
  }
  puts "port budgets count from $port_reference, as in $reference_sdc"
}

# The SDC takes its reference from the sign-off procedure, which is defined
# again here once the SDC has read it.
set ::reference_taken 0
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {$::port_reference ne "" && [file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock args} {
      incr ::reference_taken
      return [list -clock [get_clocks $clock] -reference_pin [get_pins $::port_reference]]
    }
  }
  return $result
}

# constraints of the top, read on the built tree
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
set code [catch {source $sdc} message]
rename source {}
rename flat_source source
if {$code} {
  problem "$sdc: $message"
  finish "- - - - - - - fail"
}
if {$port_reference ne "" && !$::reference_taken} {
  problem "no port reference: $sdc did not ask for the mean clock arrival"
  finish "- - - - - - - fail"
}
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# The SDC's setup-only exception from scan_in names the lanes' scan_in pins
# as endpoints, which they are where a lane is a macro. Read flat, they are
# hierarchical pins, the tool drops the exception (Warning 1551), and it is
# given here again through those pins.
if {$mode in {func bist}} {
  set_false_path -setup -from [get_ports {scan_in[*]}] \
    -through [get_pins [lmap lane $lanes { string cat $lane {/scan_in[*]} }]]
}

# The lane's SRAMs have only a typical view, and the lane's own SDC doubles
# their derate. The top's SDC sees them inside the lane's Liberty, so it is
# repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# structure of the constraints
with_output_to_variable setup {check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock}
set channel [open $folder/check_setup.rpt w]
puts $channel $setup
close $channel
if {[string trim $setup] ne ""} {
  problem "check_setup: [lindex [split [string trim $setup] \n] 0], see $folder/check_setup.rpt"
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set channel [open $folder/unconstrained.rpt w]
puts $channel $unconstrained
close $channel
set unconstrained_count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> unconstrained_count
puts "$unconstrained_count unconstrained endpoints, see $folder/unconstrained.rpt"

# slack
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $folder/hold.rpt
set boundary [get_pins -quiet [lmap lane $lanes { string cat $lane /* }]]
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $folder/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $folder/boundary_hold.rpt

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
foreach name {setup_wns hold_wns setup_tns hold_tns} {
  if {![string is double -strict [set $name]]} {
    problem "$name is [set $name], not a number"
    set $name 0
  }
}
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    puts [format "worst %s %.1f ps from %s to %s" $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$setup_wns < 0} {
  problem [format "setup WNS %.1f ps, see %s" $setup_wns $folder/setup.rpt]
}
if {$hold_wns < 0} {
  problem [format "hold WNS %.1f ps, see %s" $hold_wns $folder/hold.rpt]
}

set verdict [expr {[llength $problems] ? "fail" : "pass"}]
finish [format "%.1f %.1f %d %.1f %.1f %d %d %s" $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends \
          $unconstrained_count $verdict]
