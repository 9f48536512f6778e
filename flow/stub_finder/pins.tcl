set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set edge_margin 2.0

# ports of each bus by ascending bit
proc bus_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name || ([regexp {^(.*)\[\d+\]$} $port -> base] && $base eq $name)} {
        lappend found $port
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "no port named $name"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# evenly spread on one edge, 0.8 um deep, centres on the layer's tracks
proc place_edge {side layer from to ports} {
  set die [[ord::get_db_block] getDieArea]
  set top [ord::dbu_to_microns [$die yMax]]
  set right [ord::dbu_to_microns [$die xMax]]
  set pitch [expr {$side in {north south} ? 0.48 : 0.42}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  foreach port $ports {
    set along [expr {round(($from + $step / 2.0) / $pitch) * $pitch}]
    set from [expr {$from + $step}]
    switch $side {
      north {set location [list $along [expr {$top - 0.4}]]}
      south {set location [list $along 0.4]}
      west {set location [list 0.4 $along]}
      east {set location [list [expr {$right - 0.4}] $along]}
    }
    set size [expr {$side in {north south} ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# sram columns, found by master
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FINDER_SRAM)} {
    lappend srams $inst
  }
}
set sram_llx [tcl::mathfunc::min {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set sram_urx [tcl::mathfunc::max {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] xMax]}]]
set band_c_top [tcl::mathfunc::min {*}[lmap inst $srams {ord::dbu_to_microns [[$inst getBBox] yMin]}]]

# links from the north, over the side margins (chip A west, chip B east)
place_edge north Metal4 [expr {$core_llx + $edge_margin}] [expr {$sram_llx - $edge_margin}] \
  [bus_bits $block {fea_data fc_resync}]
place_edge north Metal4 [expr {$sram_urx + $edge_margin}] [expr {$core_urx - $edge_margin}] \
  [bus_bits $block {feb_data}]

# neighbour links in band C
# Each west pin sits at the height of the east pin that feeds it or that it feeds across the
# channel, so both lists run in the same order.
set west [bus_bits $block {west_in_valid west_in_address west_out_valid west_out_address}]
set east [bus_bits $block {east_out_valid east_out_address east_in_valid east_in_address}]
set span [expr {[llength $west] * $::env(FINDER_NEIGHBOUR_PITCH)}]
set centre [expr {($core_lly + $band_c_top) / 2.0}]
set low [expr {$centre - $span / 2.0}]
set high [expr {$centre + $span / 2.0}]
place_edge west Metal3 $low $high $west
place_edge east Metal3 $low $high $east

# configuration, test, clock and reset, then results, on the south edge
set south [bus_bits $block {
  cfg_window cfg_control cfg_commit cfg_applied
  scan_en scan_in scan_out
  rst_n clk
  event_late event_overflow event_tag event_corrected event_uncorrectable event_stub_drop
  stub_strobe stub_crossing stub_valid stub_chip stub_address stub_bend
}]
place_edge south Metal4 [expr {$core_llx + $edge_margin}] [expr {$core_urx - $edge_margin}] $south

set placed [llength [concat [bus_bits $block {fea_data fc_resync feb_data}] $west $east $south]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 912 "placed $placed of [llength [$block getBTerms]] ports"
}
