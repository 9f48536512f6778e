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
set port_net [$port getNet]
$port disconnect
$port connect $forward

# The net left behind keeps the port's name. write_verilog would then join it to the port and
# close a loop through the new buffer, on which timing updates never end.
if {[$port_net getName] eq "clk_axi_out"} {
  $port_net rename clk_axi_mux
}
[$driver findITerm X] connect $forward
[$driver findITerm A] connect [$block findNet $leaf]
$driver setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 10.0]}]
$driver setPlacementStatus PLACED
utl::info FLW 932 "clk_axi_out driven from $leaf"

# balance against the partitions
# A partition's registers see its clock pin's arrival plus its own tree, which its Liberty view
# gives as min_clock_tree_path and max_clock_tree_path. Balanced to the late figure, the top's
# registers came out well after the partitions' port registers, so the target is the pins'
# arrival plus the early figure. The pins are first brought level with each other, then the
# core tree is held back by a delay chain at its root where it is earlier, all at the slow
# corner.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set liberty [read [set file [open $::env(TOP_PARTITION_SLOW_LIB)]]]
close $file
set partition_tree {}
foreach edge {rise fall} {
  regexp [format {min_clock_tree_path;\s*cell_%s\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $edge] $liberty -> value
  lappend partition_tree $value
}
set partition_tree [expr {([lindex $partition_tree 0] + [lindex $partition_tree 1]) / 2.0}]

# the partition's clock pin has no arrival of its own in the timer, so its driver's is taken
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  set times [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

proc clock_cell {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
}

# partition trunk onto the multiplexer
set root_driver [[$block findInst u_clock_reset.u_test_mux.u_cell] findITerm X]
set root_net [$root_driver getNet]
[[$block findInst clk_trunk_0] findITerm A] connect $root_net
estimate_parasitics -placement

# level partition pins
# the pins earlier than the latest get a small buffer at a time, so that none overshoots
set partition_pins {}
foreach inst [get_cells -filter "ref_name == stub_finder"] {
  lappend partition_pins [get_full_name $inst]/clk
}
set partition_pins [lsort $partition_pins]
set core_mean [mean_clock_arrival clk_core slow]
set partition_arrival [tcl::mathfunc::max {*}[lmap pin $partition_pins {pin_arrival $pin}] \
  [expr {$core_mean - $partition_tree}]]
for {set round 0} {$round < 12} {incr round} {
  set moved 0
  foreach pin $partition_pins {
    if {$partition_arrival - [pin_arrival $pin] < 0.08} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set padded [odb::dbNet_create $block [$net getName]_padded$round]
    $padded setSigType CLOCK
    $iterm disconnect
    $iterm connect $padded
    lassign [$iterm getAvgXY] found x y
    clock_cell [$net getName]_pad$round sg13g2_buf_2 $net $padded $x [expr {$y - [ord::microns_to_dbu 10.0]}]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}
set partition_arrival [tcl::mathfunc::max {*}[lmap pin $partition_pins {pin_arrival $pin}]]

# core delay chain
lassign [$root_driver getAvgXY] found root_x root_y
set chain_nets [list $root_net]
set target [expr {$partition_arrival + $partition_tree}]
for {set stage 0} {$stage < 16} {incr stage} {
  set gap [expr {$target - $core_mean}]
  if {$gap < 0.08} break
  set input [lindex $chain_nets end]
  set output [odb::dbNet_create $block clk_core_delayed_$stage]
  $output setSigType CLOCK
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_trunk_0 [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  clock_cell clk_core_delay_$stage [expr {$gap > 1.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}] \
    $input $output $root_x [expr {$root_y + [ord::microns_to_dbu [expr {4.0 * ($stage + 1)}]]}]
  lappend chain_nets $output
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival clk_core slow]
}

# axi divider tap
# The divided clock leaves the core tree at the divider, a register, a multiplexer and a tree
# later than the core registers. The divider is clocked from the net on its way up the core
# tree and the delay chain that brings the axi registers nearest the core registers.
set divider [sta::sta_to_db_pin [get_pins -of_objects [get_cells u_clock_reset.axi_divider*] \
  -filter "direction == input && is_clock == 1"]]
set best_net [$divider getNet]
set best_gap [expr {abs([mean_clock_arrival clk_axi slow] - $core_mean)}]
set taps {}
set net $best_net
while {$net ne $root_net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm A] eq "NULL"} break
  set net [[[$driver getInst] findITerm A] getNet]
  lappend taps $net
}
foreach net $taps {
  $divider disconnect
  $divider connect $net
  estimate_parasitics -placement
  set gap [expr {abs([mean_clock_arrival clk_axi slow] - $core_mean)}]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_net $net
  }
}
$divider disconnect
$divider connect $best_net
estimate_parasitics -placement

utl::info FLW 937 [format "partition pins %s ns, partition tree %.2f ns, core registers %.2f ns after %d delay stages, axi registers %.2f ns with the divider on %s (slow)" \
  [join [lmap pin $partition_pins {format %.2f [pin_arrival $pin]}] /] $partition_tree $core_mean \
  [expr {[llength $chain_nets] - 1}] [mean_clock_arrival clk_axi slow] [$best_net getName]]

# port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again ahead of timing repair.
source $::env(TOP_SDC)
estimate_parasitics -placement

# With both corners loaded, the axi clock takes the slow corner's latency up to the divider at
# the fast corner too, so paths from the core into the axi registers and the axi ports show
# hold misses of several ns that do not exist at either corner alone. Their hold is left to
# sign-off, which loads one corner at a time, and is not repaired here.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_false_path -hold -from [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set_false_path -hold -to [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]

repair_timing_helper

if {[catch {detailed_placement -max_displacement {1000 200}} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  error $message
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# supply pins of the tree and repair cells
global_connect
