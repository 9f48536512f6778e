set block [ord::get_db_block]

# temporary covers off
foreach cover $::pdn_covers {
  odb::dbObstruction_destroy $cover
}

# pll supply straps
# each runs on TopMetal1 straight up from its pin on the die edge to the pll's own pin,
# and is as wide as that pin
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clock_pll"} {
    set pll $inst
  }
}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach {name type} {VDD_PLL POWER VSS_PLL GROUND} {
  set net [$block findNet $name]
  set location [$pll getLocation]
  set box [lindex [[lindex [[[$pll getMaster] findMTerm $name] getMPins] 0] getGeometry] 0]
  set lx [expr {[lindex $location 0] + [$box xMin]}]
  set ux [expr {[lindex $location 0] + [$box xMax]}]
  set uy [expr {[lindex $location 1] + [$box yMax]}]

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_metal1 $lx 0 $ux $uy STRIPE

  set port [odb::dbBTerm_create $net $name]
  $port setIoType INOUT
  $port setSigType $type
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $top_metal1 $lx 0 $ux [ord::microns_to_dbu 2.0]
  $pin setPlacementStatus FIRM
}
