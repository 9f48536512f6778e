# usage: CHECK_NETLIST=OUT.v openroad -no_init -exit -db FINAL.odb scripts/check_flat_netlist.tcl

# The flow's 6_final.v leaves out the antenna diodes, which its SPEF still names, so the RC
# trees of those nets break in OpenSTA. The netlist for flat timing is therefore written
# here with every cell but fillers and decaps.
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no database loaded"
  exit 1
}
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}

# a net that carries a port's name without being on that port is written as the port's net,
# which shorts it to the port through the assign that write_verilog adds
set collisions {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set namesake [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $namesake ne "NULL" && $namesake ne $net} {
    lappend collisions "[$bterm getName] (port on [$net getName])"
  }
}

write_verilog -remove_cells $spacers $::env(CHECK_NETLIST)
puts "      [$block getName]: [llength [$block getInsts]] instances, [llength $spacers] filler and decap masters left out"
if {[llength $collisions]} {
  puts "FAIL  [$block getName] netlist: nets named like ports they are not on: [lrange $collisions 0 4]"
  exit 1
}
puts "PASS  [$block getName] netlist written to $::env(CHECK_NETLIST)"
