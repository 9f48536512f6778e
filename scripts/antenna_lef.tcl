# usage: ANTENNA_DB=X.odb ANTENNA_FACTS=antenna.txt openroad -no_init -threads 1 -exit scripts/antenna_lef.tcl
# Without ANTENNA_DB it reads the database already loaded, as when scripts/handoff/abstract.tcl
# sources it. scripts/antenna_lef.py turns the facts into the pins' antenna values.
if {[info exists ::env(ANTENNA_DB)]} {
  read_db $::env(ANTENNA_DB)
}
set block [ord::get_db_block]
set out [open $::env(ANTENNA_FACTS) w]
puts $out "block [$block getName]"
puts $out "units [$block getDefUnits]"

foreach layer [[ord::get_db_tech] getLayers] {
  puts $out "layer [$layer getName] [$layer getType]"
}

# masters
# Tcl has no binding for a pin's lists of antenna areas, so each library is written out as LEF
# from the database, and antenna_lef.py reads the masters' values there.
set stem [file rootname $::env(ANTENNA_FACTS)]
set index 0
foreach lib [[ord::get_db] getLibs] {
  set path ${stem}_lib$index.lef
  if {![odb::write_macro_lef $lib $path]} {
    puts stderr "could not write the masters of [$lib getName] to $path"
    exit 1
  }
  puts $out "lib $path"
  incr index
}

# each signal port: its net, the instance pins on it, and its metal
proc write_shape {out pin layer x0 y0 x1 y1} {
  puts $out "shape $pin [$layer getName] $x0 $y0 $x1 $y1"
}

set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts $out "pin $pin [$bterm getIoType] -"
    continue
  }
  puts $out "pin $pin [$bterm getIoType] [$net getName]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_shape $out $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach other [$net getBTerms] {
    if {[$other getName] ne $pin} {
      puts $out "port $pin [$other getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $out "term $pin [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
  if {[llength [$net getSWires]]} {
    puts $out "special $pin"
  }
  set wire [$net getWire]
  puts $out "wire $pin [expr {$wire ne "NULL"}]"
  if {$wire eq "NULL"} {
    continue
  }

  # a via's boxes are placed by the offset of its bounding box
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        write_shape $out $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set dx [expr {[$shape xMin] - [$bounds xMin]}]
      set dy [expr {[$shape yMin] - [$bounds yMin]}]
      foreach box [$via getBoxes] {
        write_shape $out $pin [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      }
    }
  }
}
close $out
