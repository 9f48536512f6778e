# deliberate faults: a buffer placed in the pll's keep-out ring with its supply pin on VDD_PLL,
# and a VDD strap drawn across the ring on Metal4
set block [ord::get_db_block]
set pll [$block findInst u_pll]
lassign [list [[$pll getBBox] xMin] [[$pll getBBox] yMin] [[$pll getBBox] xMax] [[$pll getBBox] yMax]] llx lly urx ury
set micron [ord::microns_to_dbu 1]

set master [[ord::get_db] findMaster sg13g2_buf_1]
set inst [odb::dbInst_create $block $master fault_ring_buffer]
$inst setLocation [expr {$urx + 10 * $micron}] [expr {$lly + 20 * $micron}]
$inst setPlacementStatus PLACED
[$inst findITerm VDD] connect [$block findNet VDD_PLL]
[$inst findITerm VSS] connect [$block findNet VSS]

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer Metal4] [expr {$llx - 40 * $micron}] [expr {$ury + 10 * $micron}] \
  [expr {$urx + 40 * $micron}] [expr {$ury + 12 * $micron}] STRIPE
write_db $::env(FAULT_ODB)
