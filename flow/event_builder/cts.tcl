# forwarded clock
# clk_axi_out is driven from the leaf of the axi tree nearest the port, so that the
# forwarded edge and the axi registers' edges leave the tree together.
set block [ord::get_db_block]
set port [$block findBTerm clk_axi_out]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set leaf ""
set nearest ""
foreach pin [get_pins -of_objects [get_cells u_axi_registers.*] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set leaf [[$iterm getNet] getName]
  }
}
set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_axi_out_driver]
set forward [odb::dbNet_create $block clk_axi_out_forward]
$port disconnect
$port connect $forward
[$driver findITerm X] connect $forward
[$driver findITerm A] connect [$block findNet $leaf]
$driver setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 10.0]}]
$driver setPlacementStatus PLACED
utl::info FLW 932 "clk_axi_out driven from $leaf"

# port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again ahead of timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper

# hold buffers on the link inputs land in the north margin, which has no rows, and the nearest
# rows are the open tops of the channels, up to 400 um away
detailed_placement -max_displacement {1000 500}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# supply pins of the tree and repair cells
global_connect
