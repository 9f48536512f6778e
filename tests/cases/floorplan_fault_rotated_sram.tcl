# deliberate fault: chip A's bank 0 turned to face south, away from band A
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*chip\[0\]*ring*bank\[0\]*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(FAULT_ODB)
