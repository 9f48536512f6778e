# east end of the strip
# With TOP_EAST_BLOCKAGE set (x1 y1 x2 y2 in um, and a density in percent), global placement sees a
# partial blockage there, so that the block builder spreads west instead of packing the strip's
# east end beside the serializer's pins. The blockage is removed after global placement
# (placed.tcl), since the detailed placer takes it for a hard one.
# An empty setting turns it off; any other setting that is not five numbers stops the step.
set east [expr {[info exists ::env(TOP_EAST_BLOCKAGE)] ? $::env(TOP_EAST_BLOCKAGE) : ""}]
if {[llength $east] != 0 && ([llength $east] != 5 || [lsearch -not -regexp $east {^[0-9.]+$}] >= 0)} {
  utl::error FLW 989 "TOP_EAST_BLOCKAGE wants x1 y1 x2 y2 density, not '$east'"
}
if {[llength $east] == 5} {
  lassign $east x1 y1 x2 y2 density
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
  utl::info FLW 990 "partial blockage of $density% over x $x1 to $x2 um of the strip"
}
