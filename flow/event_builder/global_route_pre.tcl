# clock net rules
# With the strip this full, global routing takes the double-spaced rule off one congested clock
# net after another and starts its overflow iterations again each time. The tree is routed
# with the default rule from the start.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 952 "default rule on $ruled clock nets"

# layer adjustments for routing
# The placer keeps the floorplan's adjustments. Global routing then gives Metal3 and the upper
# layers more of their tracks, because the block builder's corner of the strip overflowed Metal3
# by up to three tracks and Metal5 by up to five with 0.25 and 0.15 held back, and still by one
# with 0.15 and 0.10 (run ev-r5).
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

source [file join [file dirname [info script]] antennas.tcl]
