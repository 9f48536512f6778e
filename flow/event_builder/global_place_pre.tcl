# east end of the strip
# With TOP_EAST_BLOCKAGE set (x1 y1 x2 y2 in um, and a density in percent), global placement sees a
# partial blockage there, so that the block builder spreads west instead of packing the strip's
# east end beside the serializer's pins. The blockage is removed after global placement
# (placed.tcl), since the detailed placer takes it for a hard one.
if {[info exists ::env(TOP_EAST_BLOCKAGE)] && [llength $::env(TOP_EAST_BLOCKAGE)] == 5} {
  lassign $::env(TOP_EAST_BLOCKAGE) x1 y1 x2 y2 density
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
  utl::info FLW 990 "partial blockage of $density% over x $x1 to $x2 um of the strip"
}
