# usage: openroad -no_init -exit -db FINAL.odb scripts/check_pll_layout.tcl

set pll_name u_pll
set keepout 30.0
set open_layer TopMetal2
set pll_supplies {VDD_PLL VSS_PLL}
set grid_supplies {VDD VSS}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pll [expr {$block eq "NULL" ? "NULL" : [$block findInst $pll_name]}]
if {$pll eq "NULL"} {
  puts "FAIL  no $pll_name in the database"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}
set failures 0
proc verdict {ok item text} {
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}
proc names {objects} {
  return [lrange [lsort -unique $objects] 0 4]
}

lassign [box_of [$pll getBBox]] llx lly urx ury
set body [list $llx $lly $urx $ury]
set ring [list [expr {$llx - $keepout}] [expr {$lly - $keepout}] [expr {$urx + $keepout}] [expr {$ury + $keepout}]]
lassign [box_of [$block getDieArea]] die_llx die_lly die_urx die_ury
puts [format "      %s at (%.2f, %.2f) to (%.2f, %.2f), %.2f um from the west and %.2f um from the south die edge" \
  $pll_name $llx $lly $urx $ury [expr {$llx - $die_llx}] [expr {$lly - $die_lly}]]

# cells and macros in the ring
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [$inst getPlacementStatus] ne "NONE" && [overlaps [box_of [$inst getBBox]] $ring]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] keepout "[llength $intruders] instances inside the $keepout um ring: [names $intruders]"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [inside $ring [box_of [$blockage getBBox]]]} {
    set hard 1
  }
}
verdict $hard blockage "hard placement blockage over the ring"

# nets of the pll
set own {}
set supply_nets {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set own [$net getName] 1
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend supply_nets [list [[$iterm getMTerm] getName] $net]
  }
}

# wires in the ring and over the pll below the open layer
set open_level [[$tech findLayer $open_layer] getRoutingLevel]
proc below_open {layer box} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $::open_level
    && [overlaps $box $::ring]}]
}
set crossing {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $own [$net getName]]} {
    continue
  }
  set found ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[below_open [$sbox getTechLayer] [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]]} {
        set found [[$sbox getTechLayer] getName]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    $paths begin [$net getWire]
    while {$found eq "" && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[below_open [$piece cget -layer] [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]]} {
          set found [[$piece cget -layer] getName]
        }
      }
    }
  }
  if {$found ne ""} {
    lappend crossing "[$net getName] $found"
  }
}
verdict [expr {![llength $crossing]}] routing "[llength $crossing] other nets drawn in the ring or over the pll below $open_layer: [names $crossing]"

# supply isolation
set text {}
set ok [expr {[llength $supply_nets] == [llength $pll_supplies]}]
foreach entry $supply_nets {
  lassign $entry pin net
  set others [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $pll ? [continue] : [[$iterm getInst] getName]}}]
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  append text "$pin on [$net getName] ([llength $others] other cells, pins $pins); "
  if {[$net getName] ni $pll_supplies || [$net getName] in $grid_supplies || [llength $others] || [$net getName] ni $pins} {
    set ok 0
  }
}
verdict $ok supply_nets $text

set grid_boxes {}
foreach name $grid_supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} {
        lappend grid_boxes [list [[$sbox getTechLayer] getName] [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]]
      }
    }
  }
}
set shorts {}
set pll_shapes 0
foreach entry $supply_nets {
  set net [lindex $entry 1]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq "NULL"} {
        continue
      }
      incr pll_shapes
      set layer [[$sbox getTechLayer] getName]
      set box [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
      foreach grid $grid_boxes {
        if {[lindex $grid 0] eq $layer && [overlaps $box [lindex $grid 1]]} {
          lappend shorts "[$net getName] $layer"
        }
      }
    }
  }
}
verdict [expr {$pll_shapes > 0 && ![llength $shorts]}] supply_shapes \
  "$pll_shapes shapes of the pll supply, [llength $shorts] touching the grid: [names $shorts]"

# supply pins below the pll
set misplaced {}
foreach name $pll_supplies {
  set bterm [$block findBTerm $name]
  set found 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_of $box] bx0 by0 bx1 by1
        if {$by0 <= $die_lly && $bx0 >= [lindex $ring 0] && $bx1 <= [lindex $ring 2]} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    lappend misplaced $name
  }
}
verdict [expr {![llength $misplaced]}] supply_pins "pins on the south edge below the ring, missing: $misplaced"

if {$failures} {
  puts "FAIL  pll layout: $failures items failed"
  exit 1
}
puts "PASS  pll layout"
