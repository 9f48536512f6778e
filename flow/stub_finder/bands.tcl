# The flat netlist keeps only register names, so each cell is given the band of the registers,
# srams and ports that it feeds. Without these fences the placer spreads the correlator into
# band B and each ring into the other chip's band, and their nets then detour past the srams.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set halo $::env(FINDER_SRAM_HALO)
set inset $::env(FINDER_BAND_INSET)

proc register_band {name} {
  set name [string map {\\ {}} $name]
  if {[string match {g_chip\[0\].*} $name]} {
    return 0
  }
  if {[string match {g_chip\[1\].*} $name]} {
    return 1
  }
  return 2
}

# endpoints: registers, clock gates and srams by name, output ports in band C
array set mask {}
set queue {}
set endpoints 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
    set band [register_band [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        lappend queue [list $net $band]
      }
    }
    set ::endpoint([$inst getName]) 1
    incr endpoints
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [set net [$bterm getNet]] ne "NULL"} {
    lappend queue [list $net 2]
  }
}

# backward through logic, stopping at registers
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item net band
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists ::endpoint($name)]} {
        continue
      }
      set bit [expr {1 << $band}]
      set old [expr {[info exists mask($name)] ? $mask($name) : 0}]
      if {$old & $bit} {
        continue
      }
      set mask($name) [expr {$old | $bit}]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [set source [$input getNet]] ne "NULL"} {
          lappend next [list $source $band]
        }
      }
    }
  }
  set queue $next
}

# bands between the sram rows, bottom to top (C, B, A)
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
}
set edges [lsort -real -index 0 $edges]
set spans {}
set floor $core_lly
foreach edge [concat $edges [list [list [expr {$core_ury + $halo}] {}]]] {
  lassign $edge low high
  if {$low - $floor > 20} {
    lappend spans [list $floor $low]
  }
  set floor $high
}
if {[llength $spans] != 3} {
  utl::error FLW 941 "expected three bands between the srams, found [llength $spans]"
}

# One fence per band, short of the core's west, east and south edges by the inset, so that the
# port buffers that the flow adds later find rows beside their pins.
set groups {}
foreach band {2 1 0} span $spans label {c b a} {
  lassign $span low high
  if {$band == 2} {
    set low [expr {$low + $inset}]
  }
  set region [odb::dbRegion_create $block band_$label]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_llx + $inset}]] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu [expr {$core_urx - $inset}]] [ord::microns_to_dbu $high]
  set group [odb::dbGroup_create $region band_$label]
  dict set groups $band $group
}

# Cells that feed several bands stay with the lowest of them, next to the control and correlator
# registers that drive most such fanout.
set counts {0 0 0 0}
set areas {0 0 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[info exists ::endpoint($name)]} {
    set band [register_band $name]
  } elseif {[info exists mask($name)]} {
    set bits $mask($name)
    set band [expr {$bits & 4 ? 2 : ($bits & 2 ? 1 : 0)}]
    if {$bits & ($bits - 1)} {
      lset counts 3 [expr {[lindex $counts 3] + 1}]
    }
  } else {
    set band 2
  }
  [dict get $groups $band] addInst $inst
  lset counts $band [expr {[lindex $counts $band] + 1}]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lset areas $band [expr {[lindex $areas $band] + $area}]
}
foreach band {0 1 2} label {A B C} span [lreverse $spans] {
  lassign $span low high
  utl::info FLW 942 [format "band %s: %d cells, %.0f um2, rows %.1f to %.1f um" \
    $label [lindex $counts $band] [lindex $areas $band] $low $high]
}
utl::info FLW 943 "[lindex $counts 3] cells feed more than one band"
