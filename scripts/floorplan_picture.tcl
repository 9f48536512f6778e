# usage: PICTURE_TOP=TOP.odb PICTURE_PARTITION=PARTITION.odb PICTURE_OUT=shapes.txt openroad -no_init -exit scripts/floorplan_picture.tcl
# writes one rectangle a line, in um: KIND x0 y0 x1 y1

proc box_line {kind box origin_x origin_y} {
  return [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[ord::dbu_to_microns [$box xMin]] + $origin_x}] [expr {[ord::dbu_to_microns [$box yMin]] + $origin_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $origin_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $origin_y}]]
}

# srams inside the partition, relative to its origin
read_db $::env(PICTURE_PARTITION)
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set sram_lines {}
foreach box $srams {
  lappend sram_lines [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# top: die, partitions with their srams, pll, standard cells
ord::get_db_tech
set top [odb::dbDatabase_create]
odb::read_db $top $::env(PICTURE_TOP)
set block [[$top getChip] getBlock]
set out [open $::env(PICTURE_OUT) w]
puts $out [box_line die [$block getDieArea] 0 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "stub_finder"} {
    puts $out [box_line partition [$inst getBBox] 0 0]
    lassign [$inst getLocation] x y
    foreach sram $sram_lines {
      lassign $sram x0 y0 x1 y1
      set ox [ord::dbu_to_microns $x]
      set oy [ord::dbu_to_microns $y]
      puts $out [format "sram %.2f %.2f %.2f %.2f" [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
    }
  } elseif {$name eq "clock_pll"} {
    puts $out [box_line pll [$inst getBBox] 0 0]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* $name] && ![string match *decap* $name]} {
    puts $out [box_line cell [$inst getBBox] 0 0]
  }
}
close $out
