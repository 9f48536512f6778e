# legalization of the repair
# Cells that kept their master stay where they are, so that only new and resized cells move and
# the reroute stays local.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Where the rows are nearly full, the new cells may find no room between locked neighbours, and
# legalization then moves every cell, as far as the tree's step allows.
set legal [expr {![catch {detailed_placement}]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  utl::warn FLW 976 "no room for the repair between locked cells, every cell may move"
  detailed_placement -max_displacement {1000 200}
}
check_placement -verbose
