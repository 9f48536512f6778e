# usage: openroad -no_init -exit -db FINAL.odb scripts/check_sram_diodes.tcl
# Every SRAM input whose logic driver lies 40 um or more from its pin must have an antenna diode
# on the net at the pin. The driver is found back through buffers and delay cells, so that a net
# split by post-route repair still counts as driven from afar.

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set diode_master sg13g2_antennanp
set driver_reach 40.0

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "stub_finder"} {
  puts "FAIL  no stub_finder database loaded"
  exit 1
}

proc logic_driver {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  return $driver
}

proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::diode_master} {
      return 1
    }
  }
  return 0
}

set srams 0
set far 0
set missing {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  incr srams
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [logic_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    if {$reach < $driver_reach} continue
    incr far
    if {![has_diode $net]} {
      set pin_driver [[$net getFirstOutput] getInst]
      lappend missing [format "%s/%s net %s, driven by %s (%s), logic driver %s at %.1f um" \
        [$sram getName] [[$iterm getMTerm] getName] [$net getName] [$pin_driver getName] \
        [[$pin_driver getMaster] getName] [[$driver getInst] getName] $reach]
    }
  }
}

if {$srams != 4 || $far == 0} {
  puts "FAIL  sram diodes           $srams SRAMs and $far far-driven inputs found, expected 4 SRAMs"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL  sram diodes           [llength $missing] of $far SRAM inputs driven from $driver_reach um or more have no diode at their pin"
  foreach line $missing {
    puts "      $line"
  }
  exit 1
}
puts "PASS  sram diodes           $far SRAM inputs driven from $driver_reach um or more, each with a diode at its pin"
