set block [ord::get_db_block]
set core [$block getCoreArea]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]

set partitions {}
set pll ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    stub_finder { lappend partitions $inst }
    clock_pll { set pll $inst }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pll supply
# VDD_PLL and VSS_PLL have their own pins on the south edge and meet nothing of the core grid.
foreach {name type} {VDD_PLL POWER VSS_PLL GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  [$pll findITerm $name] connect $net
}

# temporary covers
# pdngen keeps its straps out of routing obstructions. TopMetal1 is covered over the
# partitions, whose supply pins are straps on that layer, and under the pll's supply
# pins, where its own straps will come up from the die edge. The covers are removed
# once the grid is built.
set ::pdn_covers {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend ::pdn_covers [odb::dbObstruction_create $block $top_metal1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [ord::microns_to_dbu 2.0]
foreach name {VDD_PLL VSS_PLL} {
  set location [$pll getLocation]
  set box [lindex [[lindex [[[$pll getMaster] findMTerm $name] getMPins] 0] getGeometry] 0]
  lappend ::pdn_covers [odb::dbObstruction_create $block $top_metal1 \
    [expr {[lindex $location 0] + [$box xMin] - $spacing}] 0 \
    [expr {[lindex $location 0] + [$box xMax] + $spacing}] [expr {[lindex $location 1] + [$box yMax]}]]
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# fourteen TopMetal1 pitches span one partition and its channel, which puts one strap
# pair in the middle of every channel. TopMetal2 covers the whole die and also carries
# the partitions' current.
set partition_pitch [ord::dbu_to_microns \
  [expr {[lindex [[lindex $partitions 1] getLocation] 0] - [lindex [[lindex $partitions 0] getLocation] 0]}]]
set channel_middle [ord::dbu_to_microns \
  [expr {([[[lindex $partitions 0] getBBox] xMax] + [[[lindex $partitions 1] getBBox] xMin]) / 2 - [$core xMin]}]]
set strap_width 5.0
set strap_spacing 3.0
set strap_pitch [expr {$partition_pitch / 14.0}]
set strap_offset [expr {fmod($channel_middle - $strap_width - $strap_spacing / 2.0, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
# The TopMetal2 pairs are set so that one lies over the rows above the partitions, which
# pdngen otherwise reports as a channel without a VSS strap.
set partition_top [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]]
set top_strap_width 5.0
set top_strap_spacing 3.0
set top_strap_offset [expr {fmod($partition_top + 1.5 + $top_strap_width / 2.0 - [ord::dbu_to_microns [$core yMin]], 60.0)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing -pitch 60.0 \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# each partition's supply pins are TopMetal1 straps, joined only by vias from the straps above.
define_pdn_grid -name partitions -macro -cells stub_finder -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
