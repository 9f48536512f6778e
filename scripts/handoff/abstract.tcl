# usage: HANDOFF_DB=X.odb HANDOFF_LEF=raw.lef HANDOFF_FACTS=facts.txt HANDOFF_ANTENNA=antenna.txt
#   [HANDOFF_KEEPOUT_MASTER=clock_pll] openroad -no_init -threads 1 -exit scripts/handoff/abstract.tcl
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

set facts [open $::env(HANDOFF_FACTS) w]
puts $facts "block [$block getName]"
puts $facts "die [box_of [$block getDieArea]]"
puts $facts "ports [llength [$block getBTerms]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $facts "supply [$bterm getName] [$bterm getSigType]"
  }
}

# keep-out: the hard placement blockage around each instance of the master
if {[info exists ::env(HANDOFF_KEEPOUT_MASTER)] && $::env(HANDOFF_KEEPOUT_MASTER) ne ""} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(HANDOFF_KEEPOUT_MASTER)} {
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
      lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
      if {![$blockage isSoft] && $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
        puts $facts "keepout [$inst getName] $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1"
        incr found
      }
    }
  }
  if {!$found} {
    puts stderr "no hard placement blockage around $::env(HANDOFF_KEEPOUT_MASTER)"
    exit 1
  }
}
close $facts

# antenna facts of the signal pins, for scripts/antenna_lef.py
unset -nocomplain ::env(ANTENNA_DB)
set ::env(ANTENNA_FACTS) $::env(HANDOFF_ANTENNA)
source [file join [file dirname [info script]] .. antenna_lef.tcl]
