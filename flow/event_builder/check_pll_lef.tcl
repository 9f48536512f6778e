read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef views/clock_pll.lef

set master [[ord::get_db] findMaster clock_pll]
if {$master eq "NULL"} {
  utl::error FLW 921 "clock_pll is not in views/clock_pll.lef"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {[$master getType] ne "BLOCK" || $width != 180.0 || $height != 150.0} {
  utl::error FLW 922 "clock_pll is [$master getType] $width x $height um, not BLOCK 180 x 150 um"
}

# every pin, with its layer and the edge it sits on
set pins {ref_clk enable config[0] config[1] config[2] config[3] config[4] config[5] config[6] config[7]
  clk_out lock VDD_PLL VSS_PLL}
foreach name $pins {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    utl::error FLW 923 "clock_pll has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  puts [format "%-10s %-7s %-6s %-9s x %.2f..%.2f y %.2f..%.2f" $name [$mterm getIoType] [$mterm getSigType] \
    [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# obstructions below TopMetal2
set covered {}
foreach box [$master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $covered} {
    utl::error FLW 924 "clock_pll has no obstruction on $layer"
  }
}
puts "clock_pll: BLOCK $width x $height um, [llength $pins] pins, obstructions on [lsort -unique $covered]"
