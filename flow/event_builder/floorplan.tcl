set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# vertical pins and wires sit on 0.48 um tracks, horizontal ones on 0.42 um tracks
proc on_track {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round($steps * $pitch * 1000.0) / 1000.0}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_box {inst pin_name} {
  set box [lindex [[lindex [[[$inst getMaster] findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  set location [$inst getLocation]
  return [list [expr {[lindex $location 0] + [$box xMin]}] [expr {[lindex $location 1] + [$box yMin]}] \
              [expr {[lindex $location 0] + [$box xMax]}] [expr {[lindex $location 1] + [$box yMax]}] \
              [[$box getTechLayer] getName]]
}

# partitions by the chips they serve
# partition p reads chips 2p (fea_data) and 2p+1 (feb_data), so its place in the row
# follows from the top port on its fea_data[0]
set partitions {}
foreach inst [instances_of stub_finder] {
  set port [lindex [[[$inst findITerm {fea_data[0]}] getNet] getBTerms] 0]
  regexp {^fe([0-9]+)_data} [$port getName] -> chip
  lappend partitions [list [expr {$chip / 2}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 911 "expected four stub_finder partitions, found [llength $partitions]"
}

# partition row along the north edge
# the row fills the core's width with channels of just under 40 um. It stands four rows
# below the core's top edge, so that the buffers and hold cells of the link inputs find
# rows right above the partitions' link pins.
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set pitch [on_track [expr {$partition_width + 40.0}] 0.48]
set channel [expr {$pitch - $partition_width}]
set north_strip [expr {4 * 3.78}]
set row_x [on_track [ord::dbu_to_microns [$core xMin]] 0.48 up]
set row_y [on_track [expr {[ord::dbu_to_microns [$core yMax]] - $north_strip - $partition_height}] 0.42]
set south_strip [expr {$row_y - [ord::dbu_to_microns [$core yMin]]}]
if {$south_strip < 230.0} {
  utl::error FLW 914 [format "%.0f um tall partitions leave a south strip of %.0f um, under the 230 um that the pll's keep-out and the top logic need" \
    $partition_height $south_strip]
}

foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$row_x + $index * $pitch}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  utl::info FLW 912 [format "%s at (%.2f, %.2f)" [$inst getName] $x $row_y]
}

# channels
# left open, the channels fill with top logic and global routing overflows in them, with
# their lower 600 um open it overflowed by 10,000 on the upright layers. Soft blockages keep
# them for wires and repair buffers over their whole height, since the rows above the
# partitions now take the link ports' buffers.
for {set index 1} {$index < 4} {incr index} {
  set left [expr {$row_x + $index * $pitch - $channel}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $row_y] \
    [ord::microns_to_dbu [expr {$left + $channel}]] [$core yMax]]
  $blockage setSoft
}

# pll at the south-west corner
set keepout 30.0
set pll [lindex [instances_of clock_pll] 0]
set pll_x [on_track [expr {[ord::dbu_to_microns [$core xMin]] + $keepout}] 0.48 up]
set pll_y [on_track [expr {[ord::dbu_to_microns [$core yMin]] + $keepout}] 0.42 up]
$pll setOrient R0
$pll setLocation [ord::microns_to_dbu $pll_x] [ord::microns_to_dbu $pll_y]
$pll setPlacementStatus FIRM
set pll_box [$pll getBBox]
set pll_lx [ord::dbu_to_microns [$pll_box xMin]]
set pll_ly [ord::dbu_to_microns [$pll_box yMin]]
set pll_ux [ord::dbu_to_microns [$pll_box xMax]]
set pll_uy [ord::dbu_to_microns [$pll_box yMax]]
utl::info FLW 913 [format "%s at (%.2f, %.2f)" [$pll getName] $pll_x $pll_y]

# keep-out ring around the pll
# the ring reaches the core's edge on the west and south, where the pll is placed just over
# 30 um in, so that no sliver of row is left outside it
set ring_lx [ord::dbu_to_microns [$core xMin]]
set ring_ly [ord::dbu_to_microns [$core yMin]]
set ring_ux [expr {$pll_ux + $keepout}]
set ring_uy [expr {$pll_uy + $keepout}]
odb::dbBlockage_create $block [ord::microns_to_dbu $ring_lx] [ord::microns_to_dbu $ring_ly] \
  [ord::microns_to_dbu $ring_ux] [ord::microns_to_dbu $ring_uy]

proc block_routing {layer_name lx ly ux uy} {
  if {$ux <= $lx || $uy <= $ly} {
    return
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer \
    [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
}

# routing blockages
# the ring is closed to every layer below TopMetal2 but for two openings, Metal3 across
# the east side to the pll's signal pins and TopMetal1 across the south side for its own
# supply straps, so that only the pll's nets can enter.
set signal_ly $pll_uy
set signal_uy $pll_ly
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $pll [$mterm getName]] lx ly ux uy
  set signal_ly [expr {min($signal_ly, [ord::dbu_to_microns $ly] - 2.0)}]
  set signal_uy [expr {max($signal_uy, [ord::dbu_to_microns $uy] + 2.0)}]
}
set supply_openings {}
foreach name {VDD_PLL VSS_PLL} {
  lassign [pin_box $pll $name] lx ly ux uy
  lappend supply_openings [list [expr {[ord::dbu_to_microns $lx] - 2.0}] [expr {[ord::dbu_to_microns $ux] + 2.0}]]
}

foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  block_routing $layer_name $ring_lx $ring_ly $pll_lx $ring_uy
  block_routing $layer_name $pll_lx $pll_uy $ring_ux $ring_uy
  if {$layer_name eq "Metal3"} {
    block_routing $layer_name $pll_ux $ring_ly $ring_ux $signal_ly
    block_routing $layer_name $pll_ux $signal_uy $ring_ux $pll_uy
  } else {
    block_routing $layer_name $pll_ux $ring_ly $ring_ux $pll_uy
  }
  if {$layer_name eq "TopMetal1"} {
    set x $pll_lx
    foreach opening [lsort -real -index 0 $supply_openings] {
      block_routing $layer_name $x $ring_ly [lindex $opening 0] $pll_ly
      set x [lindex $opening 1]
    }
    block_routing $layer_name $x $ring_ly $pll_ux $pll_ly
  } else {
    block_routing $layer_name $pll_lx $ring_ly $pll_ux $pll_ly
  }
}

# top pins
proc place_top_pin {name layer x y width length} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] \
    -force_to_die_boundary
}

set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]

# front-end links above the partitions' own link pins, in chip order
foreach entry $partitions {
  lassign $entry index inst
  foreach {side chip} [list fea [expr {2 * $index}] feb [expr {2 * $index + 1}]] {
    for {set bit 0} {$bit < 16} {incr bit} {
      lassign [pin_box $inst "${side}_data\[$bit\]"] lx ly ux uy layer
      if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} {
        set layer Metal4
      }
      set x [expr {([ord::dbu_to_microns $lx] + [ord::dbu_to_microns $ux]) / 2.0}]
      place_top_pin "fe${chip}_data\[$bit\]" $layer $x $die_top 0.2 1.0
    }
  }
}

# resync enters above the middle channel
set middle [expr {$row_x + 2 * $partition_width + 1.5 * $channel}]
place_top_pin fc_resync Metal4 [on_track $middle 0.48] $die_top 0.2 1.0

# serializer on the east edge of the south strip
set ser_pins [list ser_start]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend ser_pins "ser_data\[$bit\]"
}
set y [on_track [expr {$row_y - 20.0}] 0.42]
foreach name $ser_pins {
  place_top_pin $name Metal3 $die_right $y 0.2 1.0
  set y [expr {$y - 6.72}]
}

# south edge, west to east: reference and pll control next to the pll,
# then reset and test, then the axi slave around its forwarded clock
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south_pins [concat \
  clk_ref pll_enable [bus_bits pll_config 8] pll_bypass pll_lock \
  rst_n test_mode scan_en scan_clk [bus_bits scan_in 8] [bus_bits scan_out 8] \
  axi_aresetn axi_awvalid axi_awready [bus_bits axi_awaddr 12] \
  axi_wvalid axi_wready [bus_bits axi_wdata 32] [bus_bits axi_wstrb 4] \
  axi_bvalid axi_bready [bus_bits axi_bresp 2] clk_axi_out \
  axi_arvalid axi_arready [bus_bits axi_araddr 12] \
  axi_rvalid axi_rready [bus_bits axi_rdata 32] [bus_bits axi_rresp 2]]
set x [on_track [expr {$ring_ux + 10.0}] 0.48 up]
foreach name $south_pins {
  place_top_pin $name Metal2 $x 0 0.2 1.0
  set x [expr {$x + 4.32}]
}
