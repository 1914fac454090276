# The unit regions steer global placement only. Repair buffers join no
# group, and the legalizer would push those that landed inside a region out
# past its edge, so the regions go before detailed placement. Legalization
# then moves every cell only a short way.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      incr inside
    }
  }
  utl::info FLW 9531 [format "region %-8s %5d of %5d cells inside" [$group getName] $inside [llength [$group getInsts]]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
