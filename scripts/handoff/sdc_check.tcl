# usage: HANDOFF_DB=X.odb HANDOFF_LIBS="A.lib ..." HANDOFF_SDC="A.sdc ..." openroad -no_init -threads 1 -exit scripts/handoff/sdc_check.tcl
source [file join [file dirname [info script]] load.tcl]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "FAIL  no clock from $::env(HANDOFF_SDC)"
  exit 1
}
puts "PASS  [join [lmap file $::env(HANDOFF_SDC) {file tail $file}] { and }] read alone, clocks $clocks, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns without parasitics"
