# forwarded clock
# the port buffer of clk_axi_out makes the tree builder take the whole axi clock net as
# buffered already, and it then builds no tree for the axi registers. The buffer is taken
# out here, and the port is driven again from the tree once it is built.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_axi_out] getNet]
set port_buffers {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1"} {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
if {[llength $port_buffers] != 1} {
  utl::error FLW 931 "expected one port buffer on clk_axi_out, found [llength $port_buffers]"
}
remove_buffers {*}$port_buffers

# partition clock trunk
# The partitions' clock pins leave the core clock net for a trunk of their own along the top
# of the south strip, from the clock multiplexer out to the middle of the row and from there
# west and east to each pin, so that the top's registers can be balanced against the
# partitions' internal latency after the tree is built.
set root_net [[[$block findInst u_clock_reset.u_test_mux.u_cell] findITerm X] getNet]
set partitions {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "stub_finder"} {
    lappend partitions [list [lindex [$iterm getAvgXY] 1] [$iterm getInst] $iterm]
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 935 "expected the clock pins of four partitions on the core clock net, found [llength $partitions]"
}
set partitions [lsort -integer -index 0 $partitions]

proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# buffers every 400 um from x0 to x1, the last one at x1
proc trunk_run {prefix input x0 x1 y} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / 400.0)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer ${prefix}_$step sg13g2_buf_16 $net $x $y]
  }
  return $net
}

set pin_x {}
foreach entry $partitions {
  lappend pin_x [ord::dbu_to_microns [lindex $entry 0]]
}
set partition_bottom [ord::dbu_to_microns [[[lindex $partitions 0 1] getBBox] yMin]]
set trunk_y [expr {$partition_bottom - 12.0}]
set middle_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
lassign [[$block findInst u_clock_reset.u_test_mux.u_cell] getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]

# The trunk starts with a buffer right beside the multiplexer. Its input is joined to the
# multiplexer only after the tree is built, because the tree builder takes any load on a
# clock net for a sink and hangs it on a leaf.
set start [trunk_buffer clk_trunk_0 sg13g2_buf_16 "" $mux_x [expr {$mux_y + 4.0}]]
set middle [trunk_run clk_trunk $start $mux_x $middle_x $trunk_y]
set west_inner [trunk_run clk_trunk_west $middle $middle_x [lindex $pin_x 1] $trunk_y]
set west_outer [trunk_run clk_trunk_west_outer $west_inner [lindex $pin_x 1] [lindex $pin_x 0] $trunk_y]
set east_inner [trunk_run clk_trunk_east $middle $middle_x [lindex $pin_x 2] $trunk_y]
set east_outer [trunk_run clk_trunk_east_outer $east_inner [lindex $pin_x 2] [lindex $pin_x 3] $trunk_y]

set index 0
foreach entry $partitions source [list $west_outer $west_inner $east_inner $east_outer] {
  lassign $entry x partition iterm
  $iterm disconnect
  $iterm connect [trunk_buffer clk_partition_$index sg13g2_buf_4 $source [ord::dbu_to_microns $x] \
    [expr {$partition_bottom - 6.0}]]
  utl::info FLW 936 "[$partition getName] clocked from [$source getName]"
  incr index
}

# clock gate clones
# Flat synthesis gives one clock gate to each enable, and the merger's gates drive up to 450
# registers spread along the strip, whose own trees came out 1.5 to 2.5 ns later than the
# ungated registers. Each gate with more than 48 registers is cloned, one clone for each group of
# registers in order along x, so that every gated tree stays local.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [expr {int(ceil([llength $sinks] / 48.0))}]
  if {$groups < 2} continue
  set sinks [lsort -integer -index 0 $sinks]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {$group == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$group]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone$group]
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        [lindex $member 2] disconnect
        [lindex $member 2] connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
  }
  utl::info FLW 938 "[$gate getName] split into $groups gates of up to $size registers"
}

# test enables
# The clones share their gates' enable and test enable nets, which repair_design had buffered
# before the clones existed, and it leaves nets under case analysis alone. With test_mode and
# scan_en held at 0 in this mode, the test enables reached 5.4 ns of slew on the clones' SCE
# pins, so the case is lifted while the design is repaired again.
set test_enables [get_ports {test_mode scan_en}]
unset_case_analysis $test_enables
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_enables
