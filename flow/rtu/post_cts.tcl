# SRAM clock pins onto the register tree, each at the nearest leaf net of its
# own gated clock that drives flip-flops
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  set nets [list [$block findNet $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] && ![$load isClocked]} continue
      set master [[$load getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|CLKBUF)} [$master getName]]} {
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set drives_flops 1
      }
    }
    if {!$drives_flops} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 9502 "no register leaf of $root for [$inst getName]"
  }
  $pin connect $best
  utl::info FLW 9503 "[$inst getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

source flow/scripts/post_cts.tcl
