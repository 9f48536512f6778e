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

# legalization reach
# The strip is close to full around the block builder, and the flow's legalization after the
# antenna repair failed there on single cells at its default reach. It gets the reach of the
# tree's step.
if {[info commands detailed_placement_at_default_reach] eq ""} {
  rename detailed_placement detailed_placement_at_default_reach
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 200}
    }
    detailed_placement_at_default_reach {*}$args
  }
}

source [file join [file dirname [info script]] antennas.tcl]
