# usage: FAULT_ODB=OUT.odb FAULT_PIN=OUT.txt openroad -no_init -exit -db FINAL.odb tests/cases/sram_diodes_fault_removed_diode.tcl
# Removes the diode from the first SRAM input whose net a logic cell drives from 40 um or more,
# and names that pin in FAULT_PIN.

set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]] < 40.0} continue
    set diodes {}
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$load getInst]
      }
    }
    if {![llength $diodes]} continue
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    set file [open $::env(FAULT_PIN) w]
    puts $file "[$sram getName]/[[$iterm getMTerm] getName]"
    close $file
    odb::write_db [ord::get_db] $::env(FAULT_ODB)
    puts "removed [llength $diodes] diodes from [$net getName]"
    exit 0
  }
}
puts "no far-driven SRAM input with a diode found"
exit 1
