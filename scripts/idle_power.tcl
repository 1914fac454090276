foreach name {POWER_TOP_NETLIST POWER_LANE_NETLIST POWER_TOP_SPEF POWER_LANE_SPEF POWER_IDEAL_CLOCKS POWER_ACTIVITY
               POWER_SECONDS POWER_RESULT POWER_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# typical Liberty
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/asap7sc7p5t_$name
  }
}
read_liberty $platform/fakeram7_64x256.lib
read_liberty $platform/fakeram_256x128.lib

# netlists, linked flat through the lanes
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
link_design rtu
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {![llength $instance] || [get_full_name [$instance cell]] ne "verilog/rtu_lane"} {
    puts "FAIL $lane is not the lane netlist"
    exit 1
  }
}

# parasitics, the lane's once for each copy
proc read_parasitics {file args} {
  set done [with_output_to_variable log [list read_spef {*}$args $file]]
  if {$done ne "1" || [regexp -line {^Warning.* not found} $log]} {
    puts "FAIL read_spef $args $file: $done\n$log"
    exit 1
  }
}

if {$::env(POWER_TOP_SPEF) ne ""} {
  read_parasitics $::env(POWER_TOP_SPEF)
  foreach lane $lanes {
    read_parasitics $::env(POWER_LANE_SPEF) -path $lane
  }
  # The tree's dummy loads drive nothing, so they have nothing to annotate.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
    puts "FAIL no annotation count in: $report"
    exit 1
  }
  set unannotated {}
  set floating 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "FAIL unannotated driver $name is not a pin"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1
                            && ![llength [get_ports -quiet -of_objects $net]])} {
      incr floating
    } else {
      lappend unannotated $name
    }
  }
  if {$floating + [llength $unannotated] != $listed || [llength $unannotated] > 0} {
    puts "FAIL parasitics incomplete: [llength $unannotated] unannotated drivers of nets, $floating without a load, of $listed listed: [lrange $unannotated 0 9]"
    exit 1
  }
  puts "parasitics: every driver annotated but $floating without a load"
}

# functional constraints, for the clock and the ports' drive and load
if {!$::env(POWER_IDEAL_CLOCKS)} {
  set ::clock_tree_built 1
}
source constraints/rtu_func.sdc
if {!$::env(POWER_IDEAL_CLOCKS)} {
  set_propagated_clock [all_clocks]
}

# leaf cells by name, as the simulation names them
set cells [dict create]
set pins 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  dict set cells [get_full_name $instance] $instance
  incr pins [llength [get_pins -quiet -of_objects $instance]]
}

# Activity from the simulation, in toggles and time high over the window.
# Bits of the cell models that are no pin (internal state) are skipped.
set seconds $::env(POWER_SECONDS)
set annotated 0
set ports 0
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] path name toggles high
  set density [expr {$toggles / $seconds}]
  set duty [expr {$high * 1e-12 / $seconds}]
  if {$path eq ""} {
    set port [get_ports -quiet [string map {\\ {}} $name]]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port $density $duty
      incr ports
    }
    continue
  }
  if {![dict exists $cells $path]} continue
  set pin [[dict get $cells $path] find_pin $name]
  if {$pin eq "NULL"} continue
  sta::set_power_pin_activity $pin $density $duty
  incr annotated
}
close $channel

# power, with the SRAM macros apart
report_power > $::env(POWER_REPORT)
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total [lindex $design 3]
set sram 0.0
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
foreach instance $srams {
  set sram [expr {$sram + [lindex [sta::instance_power $instance $scene] 3]}]
}
report_power -instances $srams >> $::env(POWER_REPORT)

set channel [open $::env(POWER_RESULT) w]
puts $channel "total_w $total"
puts $channel "sram_w $sram"
puts $channel "cell_w [expr {$total - $sram}]"
puts $channel "srams [llength $srams]"
puts $channel "pins $pins"
puts $channel "annotated_pins $annotated"
puts $channel "input_ports $ports"
close $channel
