# partition antennas
# The flow's antenna repair counts a driver's diffusion as protection even where only a higher
# metal joins it, so a net that crosses a partition's edge gets a diode beside each partition
# input and beside each gate that a partition drives, ahead of that repair.
set block [ord::get_db_block]

# the count is global, because hook scripts run inside a procedure
set ::antenna_count 0

proc add_diode {net x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]]), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]]), [ord::dbu_to_microns [$core yMax]] - 4.0)}]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
    partition_antenna_$::antenna_count]
  incr ::antenna_count
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "stub_finder"} continue
  set box [$partition getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]

  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    # the outer neighbour links at the ends of the row are held by tie cells and sit where no row
    # is, so the partition protects them with diodes beside their first gates
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

    if {[$iterm isInputSignal]} {
      # just outside the edge that the pin sits on, within the core
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if {$y >= $uy - 1.0} {
        set y [expr {$uy + 2.0}]
      } elseif {$y <= $ly + 1.0} {
        set y [expr {$ly - 6.0}]
      } elseif {$x <= $lx + 1.0} {
        set x [expr {$lx - 4.0}]
      } else {
        set x [expr {$ux + 2.0}]
      }
      add_diode $net $x $y
      continue
    }

    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    }
  }
}
utl::info FLW 951 "$::antenna_count antenna diodes beside the partitions' pins and loads"

global_connect

# the pocket between the pll's ring and u_finder0 fills up, and its cells can only move east
detailed_placement -max_displacement {1000 200}
check_placement -verbose
