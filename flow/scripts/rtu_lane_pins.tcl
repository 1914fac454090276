set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {double([$die yMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set middle [expr {($bottom + $top) / 2}]
set corner 2.0
set clock_span 1.0

# interfaces north to south, clk and rst_n between the two halves
set north {
  results {res_*}
  steps {step_*}
  configuration {cfg_* busy drop}
}
set south {
  scan {scan_*}
  bist {bist_*}
  objects {obj_*}
  admission {adm_*}
  hits {hit_*}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports [$bterm getName]
}
set unassigned $signal_ports

proc take_ports {patterns} {
  upvar unassigned unassigned
  set taken {}
  set left {}
  foreach name $unassigned {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend taken $name
    } else {
      lappend left $name
    }
  }
  set unassigned $left
  return $taken
}

proc constrain_groups {groups upper lower} {
  upvar unassigned unassigned
  set members {}
  set total 0
  foreach {group patterns} $groups {
    set names [take_ports $patterns]
    if {![llength $names]} {
      utl::error FLW 9301 "no lane port for the $group group"
    }
    lappend members $group $names
    incr total [llength $names]
  }
  set y $upper
  foreach {group names} $members {
    set next [expr {$y - ($upper - $lower) * [llength $names] / $total}]
    utl::info FLW 9302 [format "%-14s %4d pins at %.2f to %.2f um" $group [llength $names] $next $y]
    set_io_pin_constraint -pin_names $names -region right:[format %.3f $next]-[format %.3f $y]
    set y $next
  }
}

set clock_ports [take_ports {clk rst_n}]
set_io_pin_constraint -pin_names $clock_ports \
  -region right:[expr {$middle - $clock_span}]-[expr {$middle + $clock_span}]

constrain_groups $north [expr {$top - $corner}] [expr {$middle + $clock_span}]
constrain_groups $south [expr {$middle - $clock_span}] [expr {$bottom + $corner}]

if {[llength $unassigned]} {
  utl::error FLW 9303 "lane ports in no pin group: $unassigned"
}
