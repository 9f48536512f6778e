# usage: PICTURE_BOXES=FILE openroad -no_init -exit -db PLACED.odb flow/stub_finder/picture.tcl
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
proc box {kind name dbbox} {
  puts $::out [list $kind $name [ord::dbu_to_microns [$dbbox xMin]] [ord::dbu_to_microns [$dbbox yMin]] \
    [ord::dbu_to_microns [$dbbox xMax]] [ord::dbu_to_microns [$dbbox yMax]]]
}

box die die [$block getDieArea]
foreach blockage [$block getBlockages] {
  box blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}

# cells by unit, from the first levels of their names
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    box sram $name [$inst getBBox]
    continue
  }
  set parts [split $name .]
  if {[llength $parts] < 2} {
    set unit other
  } elseif {[string match g_chip* [lindex $parts 0]] && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  } else {
    set unit [lindex $parts 0]
  }
  box cell $unit [$inst getBBox]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      box pin [$bterm getName] $shape
    }
  }
}
close $out
