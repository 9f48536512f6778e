# usage: openroad -no_init -exit -db PLACED.odb scripts/check_partition_utilization.tcl

set utilization_limit 52.0
set sram_halo 9.015

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "stub_finder"} {
  puts "FAIL  no stub_finder database loaded"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# cell area by class
# fillers and decaps (CORE_SPACER) are left out, every other standard cell counts
set area 0.0
set spare_area 0.0
set spare_clusters {}
set classes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    dict incr classes "$type left out"
    continue
  }
  dict incr classes $type
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict set spare_clusters $cluster 1
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
dict for {class count} $classes {
  puts [format "      %-24s %6d" $class $count]
}
puts "      counted: every standard cell with taps ([expr {[dict exists $classes CORE_WELLTAP] ? [dict get $classes CORE_WELLTAP] : 0}] here), antenna diodes and spare cells, without fillers and decaps"

# core less the srams and their halos
# the halo is taken on the north and south sides only, as in the size derivation, and the
# union is measured on a grid of the box edges because neighbouring halos overlap
lassign [box_of [$block getCoreArea]] core_llx core_lly core_urx core_ury
set boxes {}
foreach inst $srams {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  lappend boxes [list [expr {max($llx, $core_llx)}] [expr {max($lly - $sram_halo, $core_lly)}] \
    [expr {min($urx, $core_urx)}] [expr {min($ury + $sram_halo, $core_ury)}]]
}
set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$llx <= $x0 && $x1 <= $urx && $lly <= $y0 && $y1 <= $ury} {
        set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set core [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set available [expr {$core - $blocked}]

set ok [expr {[llength $srams] == 4 && $available > 0 && $area > 0}]
set utilization [expr {$available > 0 ? 100.0 * $area / $available : 0.0}]
puts [format "      core %.0f um2, %d srams with halos %.0f um2, available %.0f um2" $core [llength $srams] $blocked $available]
set logic_utilization [expr {$available > 0 ? 100.0 * ($area - $spare_area) / $available : 0.0}]
puts [format "      spare cells %.0f um2 in %d clusters, without them %.0f um2 and %.2f%%" $spare_area \
  [dict size $spare_clusters] [expr {$area - $spare_area}] $logic_utilization]
puts [format "      standard cells %.0f um2, utilization %.2f%%, limit %.0f%%" $area $utilization $utilization_limit]
if {$ok && $utilization <= $utilization_limit} {
  puts [format "PASS  partition utilization %.2f%% of %.0f um2" $utilization $available]
  exit 0
}
puts [format "FAIL  partition utilization %.2f%% of %.0f um2 (%d srams found)" $utilization $available [llength $srams]]
exit 1
