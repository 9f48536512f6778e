# every supply net in one piece, srams included, before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 921 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
