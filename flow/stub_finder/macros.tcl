set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_height 3.78
set site_width 0.48

# sram instances by master, then by bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FINDER_SRAM)} {
    lappend srams $inst
  }
}

# north to south: ring and bank, orientation (R0 has the pins on the south edge), band below it
set stack {
  {{*chip\[0\]*ring*bank\[1\]*} R0 band_a}
  {{*chip\[0\]*ring*bank\[0\]*} MX gap}
  {{*chip\[1\]*ring*bank\[1\]*} R0 band_b}
  {{*chip\[1\]*ring*bank\[0\]*} MX band_c}
}
set below [dict create band_a $::env(FINDER_BAND_A) band_b $::env(FINDER_BAND_B) gap $::env(FINDER_SRAM_GAP) band_c 0]

if {[llength $srams] != [llength $stack]} {
  utl::error FLW 901 "expected [llength $stack] $::env(FINDER_SRAM) instances, found [llength $srams]"
}

# stack from the core's top edge, each sram centred across the die
set top $core_ury
foreach level $stack {
  lassign $level pattern orientation band
  set matches {}
  foreach inst $srams {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 902 "pattern $pattern matches [llength $matches] srams"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  set x [expr {round(($die_width - $width) / 2.0 / $site_width) * $site_width}]
  set y [expr {floor(($top - $height - $core_lly) / $row_height) * $row_height + $core_lly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  utl::info FLW 903 [format "%s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]

  set top [expr {$y - [dict get $below $band]}]
}

# legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 904 "illegal macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 904 "illegal macro $name: off the manufacturing grid"
  }
  foreach other $srams {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      utl::warn FLW 904 "illegal macro $name: overlaps [$other getName]"
    }
  }
}

# channel mouths
# The side margins carry the link and cluster wires past the srams, and cells placed in them
# choke global routing where they open into the bands, so soft blockages cover them.
set mouth $::env(FINDER_CHANNEL_MOUTH)
foreach inst $srams {
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [expr {max($core_lly, [ord::dbu_to_microns [$box yMin]] - $mouth)}]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [expr {min($core_ury, [ord::dbu_to_microns [$box yMax]] + $mouth)}]
  foreach {from to} [list $core_llx $llx $urx $core_urx] {
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $from] [ord::microns_to_dbu $lly] \
      [ord::microns_to_dbu $to] [ord::microns_to_dbu $ury]]
    $blockage setSoft
  }
}
