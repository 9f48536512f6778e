# Fences hold only during global placement, so that repair and the tree can put new buffers anywhere.
set block [ord::get_db_block]
set fenced [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [$inst getName] 1
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# buffers from timing-driven placement
# The buffers that global placement keeps from its timing repair belong to no band, so it puts
# them outside every fence, in the inset strips along the core's edges, up to 1,000 um from the
# cells that they connect. Each goes back to the middle of the fenced cells and ports on its
# nets, a buffer next to other such buffers once they have moved, and legalization settles them.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set strays {}
foreach inst [$block getInsts] {
  if {![dict exists $fenced [$inst getName]] && ![[$inst getMaster] isBlock]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lappend strays $inst
  }
}
set settled $fenced
for {set pass 0} {$pass < 4 && [llength $strays]} {incr pass} {
  set waiting {}
  foreach inst $strays {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [dict exists $settled [[$other getInst] getName]]} {
          lappend points [pin_location $other]
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    dict set settled [$inst getName] 1
  }
  utl::info FLW 923 "pass $pass: [expr {[llength $strays] - [llength $waiting]}] unfenced cells moved next to their nets"
  set strays $waiting
}

# fc_resync register at its pin
# fc_resync has the smallest inside share of the partition's inputs (constraints/stub_finder_budgets.tcl),
# so the one register that takes it is placed right below its pin, from where its output has a
# whole cycle to reach the decoders. Legalization moves it at most a few sites.
# timing-driven placement may already have buffered the input, so the walk passes single-load buffers
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set resync_port [$block findBTerm fc_resync]
set resync_loads [input_loads [$resync_port getNet]]
while {[llength $resync_loads] == 1 && [[[[lindex $resync_loads 0] getInst] getMaster] findMTerm CLK] eq "NULL"} {
  set output [[[lindex $resync_loads 0] getInst] findITerm X]
  if {$output eq "NULL"} break
  set resync_loads [input_loads [$output getNet]]
}
if {[llength $resync_loads] != 1 || [[[[lindex $resync_loads 0] getInst] getMaster] findMTerm CLK] eq "NULL"} {
  utl::error FLW 921 "expected one register behind fc_resync, found [llength $resync_loads] loads"
}
set resync_register [[lindex $resync_loads 0] getInst]
set resync_box [$resync_port getBBox]
set resync_x [expr {([$resync_box xMin] + [$resync_box xMax]) / 2 - [[$resync_register getMaster] getWidth] / 2}]
set resync_y [expr {[[$block getCoreArea] yMax] - 2 * [[$resync_register getMaster] getHeight]}]
$resync_register setLocation $resync_x $resync_y
utl::info FLW 922 [format "%s at (%.2f, %.2f), below fc_resync" [$resync_register getName] \
  [ord::dbu_to_microns $resync_x] [ord::dbu_to_microns $resync_y]]

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] .. common spares.tcl]
