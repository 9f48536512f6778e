# sram clock feed
# The srams' read path binds while their inputs have ns to spare, and A_DIN needs about 1 ns of
# hold at the slow corner, so each sram is clocked FINDER_SRAM_LEAD ahead of the registers' mean
# arrival there. A buffer beside its clock pins taps the tree net whose arrival fits best, and a
# second choice corrects the estimate once the new buffer is timed.
set block [ord::get_db_block]
set lead $::env(FINDER_SRAM_LEAD)
set mean [mean_clock_arrival clk_core slow]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set halo [ord::microns_to_dbu $::env(FINDER_SRAM_HALO)]

set ::sram_clock_taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
      lappend ::sram_clock_taps [list [$output getNet] $arrival {*}[$inst getLocation]]
    }
  }
}

# The buffer is counted at 0.12 ns and the wire to the tap at 0.3 ps/um.
proc sram_clock_tap {x y target} {
  set best ""
  foreach tap $::sram_clock_taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set error [expr {abs($arrival + 0.12 + 0.0003 * $distance - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  return [lindex $best 1]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FINDER_SRAM)} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set pins [lmap pin {A_CLK B_CLK} {[$inst findITerm $pin] getBBox}]
  set x [expr {([[lindex $pins 0] xMin] + [[lindex $pins 1] xMin]) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - [$master getHeight]}]
  }
  set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
  [$buffer findITerm A] connect [sram_clock_tap $x $y [expr {$mean - $lead}]]
  [$buffer findITerm X] connect [$block findNet "${name}_clock"]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $inst $buffer $x $y]
}
global_connect
estimate_parasitics -placement

foreach entry $buffers {
  lassign $entry inst buffer x y
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  set offset [expr {$arrival - ($mean - $lead)}]
  if {abs($offset) > 0.05} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [sram_clock_tap $x $y [expr {$mean - $lead - $offset}]]
  }
}
estimate_parasitics -placement

foreach entry $buffers {
  set inst [lindex $entry 0]
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  utl::info FLW 952 [format "%s clocked at %.3f ns, %.3f ns ahead of the registers' mean, from %s" \
    [$inst getName] $arrival [expr {$mean - $arrival}] [[[[lindex $entry 1] findITerm A] getNet] getName]]
}
