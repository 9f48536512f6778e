# deliberate fault: 1,500 scan flip-flops more, placed in band C
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
for {set index 0} {$index < 1500} {incr index} {
  set inst [odb::dbInst_create $block $master fault_extra_$index]
  $inst setLocation [ord::microns_to_dbu 100] [ord::microns_to_dbu 100]
  $inst setPlacementStatus PLACED
}
write_db $::env(FAULT_ODB)
