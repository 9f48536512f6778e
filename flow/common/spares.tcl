set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set high_pins $::env(SPARE_HIGH_PINS)

# cluster mix
# Every input is held by a tie cell of its own cluster, at most eight pins a tie cell for the
# library's fanout limit.
set fanout 8
set logic_masters {}
set low_pins 0
set high_pins_count 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 955 "spare cell $name not in the library"
  }
  lappend logic_masters $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in $high_pins} {
      incr high_pins_count
    } else {
      incr low_pins
    }
  }
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
  utl::error FLW 955 "spare tie cells $::env(SPARE_TIE_LOW) and $::env(SPARE_TIE_HIGH) not both in the library"
}
set low_ties [expr {($low_pins + $fanout - 1) / $fanout}]
set high_ties [expr {($high_pins_count + $fanout - 1) / $fanout}]
set cluster_masters [concat $logic_masters [lrepeat $low_ties $tie_low] [lrepeat $high_ties $tie_high]]
set width 0
foreach master $cluster_masters {
  incr width [$master getWidth]
}

# obstacles
# Macros, partitions and the pll with their halos, cells already held in place (the top's clock
# multiplexers), and every placement blockage, soft or hard. The partial blockages of global
# placement are gone by now.
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free row intervals wide enough for a cluster
proc subtract_interval {intervals lo hi} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$hi <= $a || $lo >= $b} {
      lappend result $interval
      continue
    }
    if {$lo > $a} {
      lappend result [list $a $lo]
    }
    if {$hi < $b} {
      lappend result [list $hi $b]
    }
  }
  return $result
}

set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle llx lly urx ury
    if {$ury > [$box yMin] && $lly < [$box yMax]} {
      set intervals [subtract_interval $intervals $llx $urx]
    }
  }
  set site [[$row getSite] getWidth]
  foreach interval $intervals {
    lassign $interval lo hi
    set lo [expr {[$box xMin] + (($lo - [$box xMin] + $site - 1) / $site) * $site}]
    if {$hi - $lo >= $width} {
      dict lappend levels [list [$box yMin] [$box yMax]] [list $lo $hi $row]
    }
  }
}
if {![dict size $levels]} {
  utl::error FLW 956 "no free row for spare cells"
}

# bands of free rows
# A gap under half a pitch, such as a row cut short by a halo, does not split a band.
set bands {}
set band {}
foreach level [lsort -integer -index 0 [dict keys $levels]] {
  lassign $level y0 y1
  if {[llength $band] && $y0 - [lindex $band 1] >= $pitch_y / 2} {
    lappend bands $band
    set band {}
  }
  set xs [concat {*}[lmap interval [dict get $levels $level] {lrange $interval 0 1}]]
  if {![llength $band]} {
    set band [list $y0 $y1 [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  } else {
    lassign $band b0 b1 x0 x1
    set band [list $b0 $y1 [tcl::mathfunc::min $x0 {*}$xs] [tcl::mathfunc::max $x1 {*}$xs]]
  }
}
lappend bands $band

# Spares serve the registers' logic, so a band without a register, such as the top's rows
# along the north edge, gets none.
set register_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL")} {
    lassign [$inst getLocation] x y
    lappend register_rows $y
  }
}
set bands [lmap band $bands {
  lassign $band y0 y1
  set inside 0
  foreach y $register_rows {
    if {$y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  expr {$inside ? $band : [continue]}
}]

# cluster sites
# Each band gets an even grid at no more than the pitch. A grid point that falls on an
# obstacle goes to the nearest free row, and is dropped where a cluster already stands
# within half a pitch.
set reach [expr {min($pitch_x, $pitch_y) / 2}]
set sites {}
foreach band $bands {
  lassign $band y0 y1 x0 x1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_x)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_y)))}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]
      set best ""
      dict for {level intervals} $levels {
        lassign $level r0 r1
        if {$r1 <= $y0 || $r0 >= $y1} continue
        foreach interval $intervals {
          lassign $interval lo hi row
          set cx [expr {min(max($x, $lo + $width / 2.0), $hi - $width / 2.0)}]
          set cy [expr {($r0 + $r1) / 2.0}]
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy $lo $row]
          }
        }
      }
      lassign $best distance cx cy lo row
      set taken 0
      foreach site $sites {
        if {hypot([lindex $site 0] - $cx, [lindex $site 1] - $cy) < $reach} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend sites [list $cx $cy $lo $row]
      }
    }
  }
}

# clusters
# Cells stand side by side on the sites of one row, centred on the cluster's site, and are held
# FIRM. Left PLACED, the legalization after the tree had scattered a cluster of the top over
# 150 um, among the delay chains beside the pll. The flop's clock pin is tied low like its data,
# so that it is no clock sink.
proc spare_name {cluster master taken} {
  set short [regsub {^sg13g2_} [$master getName] {}]
  set name spare_${cluster}_$short
  for {set copy 2} {$name in $taken} {incr copy} {
    set name spare_${cluster}_${short}_$copy
  }
  return $name
}

set cluster 0
set area 0
set spares {}
set tie_nets {}
foreach site $sites {
  lassign $site cx cy lo row
  set site_width [[$row getSite] getWidth]
  set x [expr {$lo + int(($cx - $width / 2.0 - $lo) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  set names {}
  set created {}
  foreach master $cluster_masters {
    set name [spare_name $cluster $master $names]
    lappend names $name
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    lappend created $inst
    lappend spares $inst
  }

  # tie nets
  set low_nets {}
  set high_nets {}
  set tie_index 0
  foreach inst $created {
    set master [$inst getMaster]
    if {$master ne $tie_low && $master ne $tie_high} continue
    set net [odb::dbNet_create $block spare_${cluster}_tie_$tie_index]
    incr tie_index
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    if {$master eq $tie_low} {
      lappend low_nets $net
    } else {
      lappend high_nets $net
    }
  }
  set low_count 0
  set high_count 0
  foreach inst $created {
    if {[$inst getMaster] in [list $tie_low $tie_high]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] in $high_pins} {
        $iterm connect [lindex $high_nets [expr {$high_count / $fanout}]]
        incr high_count
      } else {
        $iterm connect [lindex $low_nets [expr {$low_count / $fanout}]]
        incr low_count
      }
    }
  }
  lappend tie_nets {*}$low_nets {*}$high_nets

  incr cluster
}

# supplies, then dont_touch
# global_connect skips dont_touch cells, so the supplies are joined first. The flop stays free
# until the tree is built (POST_CTS_TCL), because the tree builder stops on a dont_touch
# register (ODB-0370).
global_connect
foreach inst $spares {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 957 [format "%d spare clusters of %d cells, %.0f um2, pitch %s um" $cluster \
  [llength $cluster_masters] [expr {$area / [ord::microns_to_dbu 1.0] ** 2}] $::env(SPARE_PITCH)]
