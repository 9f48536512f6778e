source [file join [file dirname [info script]] .. common spares_held.tcl]

# forwarded clock
# clk_axi_out is driven from the leaf of the axi tree nearest the port, so that the
# forwarded edge and the axi registers' edges leave the tree together.
set block [ord::get_db_block]
set port [$block findBTerm clk_axi_out]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
# The tree may fill every leaf of the register file to the fanout limit of 8 (run cand-1). The
# nearest leaf's buffer is then copied onto its parent net, so that the forwarded edge still passes
# the same cells as the registers' edges.
set leaf ""
set nearest ""
set nearest_full ""
set full_leaf ""
foreach pin [get_pins -of_objects [get_cells u_axi_registers.*] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set loads [llength [lsearch -all -inline -not [lmap term [[$iterm getNet] getITerms] {$term isInputSignal}] 0]]
  if {$loads < 8 && ($nearest eq "" || $distance < $nearest)} {
    set nearest $distance
    set leaf [[$iterm getNet] getName]
  }
  if {$nearest_full eq "" || $distance < $nearest_full} {
    set nearest_full $distance
    set full_leaf [$iterm getNet]
  }
}
if {$leaf eq ""} {
  set leaf_buffer [[$full_leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set parent_loads [llength [lsearch -all -inline -not [lmap term [$parent getITerms] {$term isInputSignal}] 0]]
  if {$parent_loads >= 8} {
    utl::error FLW 933 "no leaf of the register file and not the parent of [$full_leaf getName] has room for the clk_axi_out driver"
  }
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clk_axi_out_leaf]
  set copy_net [odb::dbNet_create $block clk_axi_out_leaf_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  lassign [$leaf_buffer getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set leaf [$copy_net getName]
  utl::info FLW 944 "[$leaf_buffer getName] copied onto [$parent getName] for clk_axi_out"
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
# The partition's budgets count from the mean clock arrival at its registers, so the top's
# registers are balanced to the partitions' clock pins plus the partition's own mean register
# latency, which the abstract step reads from its routed database. The pins are first brought
# level with each other, then the core tree is held back by a delay chain at its root where it
# is earlier, all at the slow corner.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set file [open $::env(TOP_PARTITION_LATENCY)]
set partition_tree [string trim [read $file]]
close $file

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

# gated branches
# The merger's gates hang on leaves of the core tree, and their registers came out up to 1.2 ns
# after the core registers' mean, over the insertion delay limit at the slow corner (run ev-r5).
# Each gate whose registers are more than 0.1 ns late is moved up the core tree one net at a time,
# onto nets with fewer than eight loads, as long as its registers stay after the mean.
set gated [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 12} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict lappend gated [$inst getName] $pin
      break
    }
    if {[$inst findITerm A] eq "NULL"} break
    set net [[$inst findITerm A] getNet]
  }
}

proc gated_mean {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / double([llength $pins])}]
}

proc net_loads {net} {
  return [llength [lsearch -all -not [lmap term [$net getITerms] {$term isInputSignal}] 0]]
}

set moved_gates 0
dict for {name pins} $gated {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set before [gated_mean $pins]
  set net [$clock_pin getNet]
  while {[gated_mean $pins] - $core_mean > 0.1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[net_loads $upper] >= 8} break
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival clk_core slow]
    if {[gated_mean $pins] < $core_mean} {
      $clock_pin disconnect
      $clock_pin connect $previous
      estimate_parasitics -placement
      set core_mean [mean_clock_arrival clk_core slow]
      break
    }
    set net $upper
  }
  if {[gated_mean $pins] < $before - 0.01} {
    incr moved_gates
  }
  utl::info FLW 953 [format "%s: %d registers %.2f ns, now %.2f ns on %s, core mean %.2f ns (slow)" \
    $name [llength $pins] $before [gated_mean $pins] [[$clock_pin getNet] getName] $core_mean]
}
utl::info FLW 954 "$moved_gates of [dict size $gated] clock gates moved up the core tree"

# core delay chain
lassign [$root_driver getAvgXY] found root_x root_y
set chain_nets [list $root_net]
set target [expr {$partition_arrival + $partition_tree}]
for {set stage 0} {$stage < 40} {incr stage} {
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
  clock_cell clk_core_delay_$stage sg13g2_buf_8 \
    $input $output $root_x [expr {$root_y + [ord::microns_to_dbu [expr {4.0 * ($stage + 1)}]]}]
  lappend chain_nets $output
  estimate_parasitics -placement
  set core_mean [mean_clock_arrival clk_core slow]
}

# axi divider tap
# The divided clock leaves the core tree at the divider, a register, a multiplexer and a tree
# later than the core registers. The divider is clocked from the net on its way up the core
# tree and the delay chain that brings the axi registers nearest to the core registers without
# passing them.
proc tap_gap {core_mean} {
  set gap [expr {$core_mean - [mean_clock_arrival clk_axi slow]}]
  return [expr {$gap < -0.05 ? 1e9 : $gap}]
}

set divider [sta::sta_to_db_pin [get_pins -of_objects [get_cells u_clock_reset.axi_divider*] \
  -filter "direction == input && is_clock == 1"]]
set best_net [$divider getNet]
set best_gap [tap_gap $core_mean]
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
  set gap [tap_gap $core_mean]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_net $net
  }
}
$divider disconnect
$divider connect $best_net
estimate_parasitics -placement

# the tap is the nearest one ahead of the core registers, and small buffers make up the rest
lassign [$divider getAvgXY] found divider_x divider_y
for {set stage 0} {$stage < 8} {incr stage} {
  if {$core_mean - [mean_clock_arrival clk_axi slow] < 0.08} break
  set output [odb::dbNet_create $block clk_divider_delayed_$stage]
  $output setSigType CLOCK
  set input [$divider getNet]
  $divider disconnect
  $divider connect $output
  clock_cell clk_divider_delay_$stage sg13g2_buf_2 $input $output \
    [expr {$divider_x + [ord::microns_to_dbu [expr {4.0 * ($stage + 1)}]]}] $divider_y
  estimate_parasitics -placement
}

# reference registers
# In bypass the core runs from clk_ref through the multiplexers, the delay chain and the core
# tree, while the eleven clk_ref registers sat at the root of clk_ref, over 4 ns ahead of the
# core registers on the port paths. A delay chain in front of them brings them to the core's
# mean arrival in that mode. In func they then launch the PLL's configuration about 4 ns after
# clk_ref, well inside the PLL's setup and hold on the 24.95 ns period.
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set reference_target [expr {[arrival u_clock_reset.u_bypass_mux.u_cell/A1] + $core_mean \
  - [arrival u_clock_reset.u_bypass_mux.u_cell/A0]}]

# the registers that clk_ref alone reaches in this mode
set reference_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "clk_ref"} {
    lappend reference_pins $pin
  }
}
proc reference_mean {pins} {
  return [mean_of [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# the chain goes between the reference tree's leaf buffers and the net that feeds them
set reference_leaves [dict create]
foreach pin $reference_pins {
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  dict set reference_leaves [[$leaf getInst] getName] [$leaf getInst]
}
set reference_leaves [dict values $reference_leaves]
set reference_parents [lsort -unique [lmap leaf $reference_leaves {[[$leaf findITerm A] getNet] getName}]]
if {[llength $reference_parents] != 1} {
  utl::error FLW 941 "the clk_ref leaf buffers hang on [llength $reference_parents] nets"
}
set reference_root [$block findNet [lindex $reference_parents 0]]
set reference_x [expr {round([mean_of [lmap leaf $reference_leaves {lindex [$leaf getLocation] 0}]])}]
set reference_y [expr {round([mean_of [lmap leaf $reference_leaves {lindex [$leaf getLocation] 1}]])}]

set reference_input $reference_root
for {set stage 0} {$stage < 48} {incr stage} {
  set gap [expr {$reference_target - [reference_mean $reference_pins]}]
  if {$gap < 0.08} break
  set output [odb::dbNet_create $block clk_ref_delayed_$stage]
  $output setSigType CLOCK
  foreach leaf $reference_leaves {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $output
  }
  clock_cell clk_ref_delay_$stage [expr {$gap > 1.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}] \
    $reference_input $output $reference_x [expr {$reference_y - [ord::microns_to_dbu [expr {4.0 * ($stage + 1)}]]}]
  set reference_input $output
  estimate_parasitics -placement
}
utl::info FLW 939 [format "%d clk_ref registers %.2f ns after %d delay stages, target %.2f ns (slow)" \
  [llength $reference_pins] [reference_mean $reference_pins] $stage $reference_target]

# axi scan branch
# In scan both multiplexers pass scan_clk straight on, so the axi registers lose the delay chain
# and the upper core tree that the divider tap gives them in func, and came out 2.7 ns ahead of
# the core registers. A chain on the axi multiplexer's scan input makes up the difference, which
# is measured here with a probe clock on scan_clk that exists only for this step.
set axi_mean [mean_clock_arrival clk_axi slow]
set scan_gap [expr {($core_mean - [arrival u_clock_reset.u_test_mux.u_cell/X]) \
  - ($axi_mean - [arrival u_clock_reset.u_axi_mux.u_cell/X])}]
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set axi_scan_input [[$block findInst u_clock_reset.u_axi_mux.u_cell] findITerm A1]
lassign [$axi_scan_input getAvgXY] found scan_x scan_y
for {set stage 0} {$stage < 48} {incr stage} {
  set gap [expr {$scan_gap - ([arrival u_clock_reset.u_axi_mux.u_cell/A1] - [arrival u_clock_reset.u_test_mux.u_cell/A1])}]
  if {$gap < 0.08} break
  set input [$axi_scan_input getNet]
  set output [odb::dbNet_create $block clk_scan_axi_$stage]
  $output setSigType CLOCK
  $axi_scan_input disconnect
  $axi_scan_input connect $output
  clock_cell clk_scan_axi_delay_$stage [expr {$gap > 1.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}] \
    $input $output [expr {$scan_x + [ord::microns_to_dbu [expr {6.0 * ($stage + 1)}]]}] $scan_y
  estimate_parasitics -placement
}
utl::info FLW 940 [format "axi scan input %.2f ns after the core's after %d delay stages, target %.2f ns (slow)" \
  [expr {[arrival u_clock_reset.u_axi_mux.u_cell/A1] - [arrival u_clock_reset.u_test_mux.u_cell/A1]}] $stage $scan_gap]
delete_clock [get_clocks scan_probe]

utl::info FLW 937 [format "partition pins %s ns, partition registers %.2f ns after their pin, core registers %.2f ns after %d delay stages, axi registers %.2f ns with the divider on %s (slow)" \
  [join [lmap pin $partition_pins {format %.2f [pin_arrival $pin]}] /] $partition_tree $core_mean \
  [expr {[llength $chain_nets] - 1}] [mean_clock_arrival clk_axi slow] [$best_net getName]]

# port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again ahead of timing repair.
source $::env(TOP_SDC)
estimate_parasitics -placement

# The tree and its repair see the slow corner alone, since with both corners in one session the
# axi clock takes the slow corner's latency up to the divider at the fast corner too. Hold at the
# fast corner is repaired in a session of its own (hold_fast.tcl).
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
