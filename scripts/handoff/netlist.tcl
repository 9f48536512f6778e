# usage: HANDOFF_DB=X.odb HANDOFF_VERILOG=X.v HANDOFF_PG_VERILOG=X.pg.v
#   openroad -no_init -threads 1 -exit scripts/handoff/netlist.tcl
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# fillers, decaps and other cells without a signal pin stay out of both netlists, as in sign-off's export
set physical {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals} {
    incr kept
  } elseif {[$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "netlist [$block getName]: $kept instances, physical-only masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_VERILOG)
