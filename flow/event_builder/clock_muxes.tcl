# clock multiplexers
# The placer pulls the multiplexers toward the middle of their thousands of loads, which left
# an unbuffered wire of 1.5 mm between the bypass and the test multiplexer. They are fixed
# just outside the pll's keep-out ring, level with its clock output. This is done only here,
# ahead of global placement, because the macro placer refuses fixed standard cells.
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set pin [lindex [[lindex [[[$pll getMaster] findMTerm clk_out] getMPins] 0] getGeometry] 0]
set pin_y [expr {[lindex [$pll getLocation] 1] + ([$pin yMin] + [$pin yMax]) / 2}]
set x [expr {[[$pll getBBox] xMax] + [ord::microns_to_dbu 34.0]}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMax] > $pin_y} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

foreach name {u_clock_reset.u_bypass_mux.u_cell u_clock_reset.u_test_mux.u_cell u_clock_reset.u_axi_mux.u_cell} \
    entry [lrange $rows 0 2] {
  lassign $entry y row
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set inst [$block findInst $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + (($x - $row_x) / $site) * $site}] $y
  $inst setPlacementStatus FIRM
  utl::info FLW 915 [format "%s at (%.2f, %.2f)" $name [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
    [ord::dbu_to_microns $y]]
}
