# The BIST selects switch at the functional clock on the edge of the first
# BIST operation, so a select held by case analysis would hide real paths.

set failures 0

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

proc pass {item detail} {
  puts "ok   $item: $detail"
}

foreach name {CHECK_DB CHECK_SDC SELECT_LEVEL SLOW_LIB_FILES} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set period [get_property [get_clocks clk] period]
if {abs($period - 1111) > 0.5} {
  puts "FAIL setup: clk period is $period ps in $::env(CHECK_SDC), not the functional 1111 ps"
  exit 1
}

# worst max path between two sets, or an empty string
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

proc path_text {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "$start to $end, slack [format %.1f [get_property $path slack]] ps"
}

# macros steered by a select register, from the database
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc select_to_macros {label register macros} {
  if {![llength $macros]} {
    fail $label "no macro found"
    return
  }
  foreach macro $macros {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set path [worst_path -from [get_cells $register] -to $inputs]
    if {$path eq ""} {
      fail $label "no timed path from [get_full_name [get_cells $register]] into $macro"
    } else {
      pass $label [path_text $path]
    }
  }
}

if {$::env(SELECT_LEVEL) eq "lane"} {
  # bist_en port into the BIST-active register
  set path [worst_path -from [get_ports bist_en]]
  if {$path eq ""} {
    fail bist_en "no timed path from port bist_en"
    set register ""
  } else {
    pass bist_en [path_text $path]
    set register [get_cells -of_objects [get_property $path endpoint]]
  }

  # BIST-active register into the lane's SRAMs
  if {$register ne ""} {
    select_to_macros select $register [macros_of *]
  }
} elseif {$::env(SELECT_LEVEL) eq "top"} {
  # u_mbist's lane register into each lane's bist_en pin
  set lanes [get_cells -filter "ref_name == rtu_lane" *]
  if {![llength $lanes]} {
    fail lane_bist_en "no rtu_lane instance"
  }
  foreach lane $lanes {
    set name [get_full_name $lane]
    set path [worst_path -to [get_pins $name/bist_en]]
    if {$path eq ""} {
      fail lane_bist_en "no timed path into $name/bist_en"
    } elseif {![string match u_mbist/lane_bist_en* [get_full_name [get_property $path startpoint]]]} {
      fail lane_bist_en "$name/bist_en is timed from [get_full_name [get_property $path startpoint]], not u_mbist's lane register"
    } else {
      pass lane_bist_en [path_text $path]
    }
  }

  # ray store's BIST-active register into its two macros
  set register [get_cells {u_mbist/store_bist_en$*}]
  if {[llength $register] != 1} {
    fail select "[llength $register] registers match u_mbist/store_bist_en"
  } else {
    select_to_macros select $register [macros_of u_ray_store*]
  }
} else {
  puts "FAIL setup: SELECT_LEVEL is $::env(SELECT_LEVEL), not lane or top"
  exit 1
}

if {$failures} {
  puts "select timing: $failures failures in $::env(CHECK_SDC)"
  exit 1
}
puts "select timing: passed in $::env(CHECK_SDC)"
