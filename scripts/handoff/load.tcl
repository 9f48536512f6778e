# libraries, database, parasitics where HANDOFF_SPEF is given, then the constraints
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# parasitics go ahead of the constraints, whose port delays count from the mean clock arrival
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
