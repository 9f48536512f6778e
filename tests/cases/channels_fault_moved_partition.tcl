# deliberate fault: u_finder2 moved 12 um east, which narrows one channel and widens the other
set inst [[ord::get_db_block] findInst u_finder2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 12]}] $y
$inst setPlacementStatus FIRM
write_db $::env(FAULT_ODB)
