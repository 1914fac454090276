# The test enables of the clock gates, in groups of at most a given number of
# gates within a given span, each group behind a buffer of its own at its
# centre. Without it the clones of a gate share its test-enable net, and
# repair buffered those nets on estimated wires to up to 105 loads.
source [file dirname [info script]]/split_clock_gates.tcl

# Returns {nets buffers}: the nets that were split and the buffers added.
proc group_test_enables {master_name limit span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 9545 "group_test_enables: no master $master_name"
  }
  # the gates' SE pins, by the net that drives them
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 9542 "group_test_enables: [$inst getName] has no test enable"
    }
    lassign [$pin getAvgXY] found x y
    dict lappend sinks [$net getName] [list $pin $x $y]
  }
  set split 0
  set buffers 0
  dict for {name pins} $sinks {
    if {[llength $pins] <= $limit} continue
    set net [$block findNet $name]
    incr split
    foreach group [split_by_location $pins $limit $span] {
      set buffer [odb::dbInst_create $block $master "test_enable_$buffers"]
      [$buffer findITerm A] connect $net
      set leaf [odb::dbNet_create $block "test_enable_net_$buffers"]
      [$buffer findITerm Y] connect $leaf
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  return [list $split $buffers]
}
