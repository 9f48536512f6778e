# usage: HANDOFF_TECH_LEF=tech.lef HANDOFF_LEF=X.lef HANDOFF_FACTS=facts.txt openroad -no_init -threads 1 -exit scripts/handoff/lef_check.tcl
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set facts [open $::env(HANDOFF_FACTS)]
foreach line [split [read $facts] \n] {
  dict set fact [lindex $line 0] [lrange $line 1 end]
}
close $facts
set master [[ord::get_db] findMaster [dict get $fact block]]
if {$master eq "NULL"} {
  puts "FAIL  no macro [dict get $fact block] read back from $::env(HANDOFF_LEF)"
  exit 1
}
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set pins [llength [$master getMTerms]]
set die [dict get $fact die]
if {$pins != [dict get $fact ports] || abs([lindex $size 0] - [lindex $die 2]) > 1e-6 || abs([lindex $size 1] - [lindex $die 3]) > 1e-6} {
  puts "FAIL  read back as $size um with $pins pins"
  exit 1
}
puts "PASS  [file tail $::env(HANDOFF_LEF)] read back: [join $size { x }] um, $pins pins, [llength [$master getObstructions]] obstructions"
