source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 2_floorplan.sdc
estimate_parasitics -placement

# slack over both corners
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "failing setup endpoints: $failing"

# worst paths with their units and logic levels
proc unit {name} {
  if {[regexp {^\\?(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return rtu_lane
}

proc levels {path} {
  set count 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr count
    }
  }
  return $count
}

proc list_paths {title paths} {
  puts $title
  puts [format "%8s %6s  %-12s %-12s %s" slack levels from to path]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%8.1f %6d  %-12s %-12s %s -> %s" [get_property $path slack] [levels $path] \
      [unit $start] [unit $end] $start $end]
  }
}

list_paths "worst endpoints" [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1]
list_paths "worst endpoints between registers" [find_timing_paths -path_delay max \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 15 -endpoint_path_count 1]

# threshold voltage mix
set total 0
array set flavour {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr flavour($vt)
    incr total
  }
}
puts [format "cells %d: RVT %.1f%%  LVT %.1f%%  SLVT %.1f%%" $total \
  [expr {100.0 * $flavour(R) / $total}] [expr {100.0 * $flavour(L) / $total}] [expr {100.0 * $flavour(SL) / $total}]]
