# usage: openroad -no_init -exit -db FINAL.odb scripts/check_top_channels.tcl

set partition_master stub_finder
set partition_size {790.0 1281.1}
set channel_width 40.0
set side_margin 20.0
set north_margin 40.52
set tolerance 0.5

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "event_builder"} {
  puts "FAIL  no event_builder database loaded"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set failures 0
proc verdict {ok item text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}
proc near {value target} {
  return [expr {abs($value - $target) <= $::tolerance}]
}

lassign [box_of [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_of [$block getCoreArea]] core_llx core_lly core_urx core_ury

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] {lindex $entry 1}]
set names [lmap inst $partitions {$inst getName}]
verdict [expr {$names eq {u_finder0 u_finder1 u_finder2 u_finder3}}] partitions "west to east: $names"
if {[llength $partitions] != 4} {
  puts "FAIL  top channels: partitions missing"
  exit 1
}

# outlines and row
set text {}
set ok 1
foreach inst $partitions {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  set width [expr {$urx - $llx}]
  set height [expr {$ury - $lly}]
  append text [format "%s %s %.2f x %.2f at (%.2f, %.2f); " [$inst getName] [$inst getOrient] $width $height $llx $lly]
  if {[$inst getOrient] ne "R0" || ![near $width [lindex $partition_size 0]] || ![near $height [lindex $partition_size 1]]
      || abs($lly - [um [[[lindex $partitions 0] getBBox] yMin]]) > 0.001} {
    set ok 0
  }
}
verdict $ok row $text

# channels between partitions
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set width [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  verdict [expr {$width <= $channel_width && $width >= $channel_width - $tolerance}] \
    "channel [string range [$west getName] end end]-[string range [$east getName] end end]" \
    [format "%.2f um, plan %.1f um, at most %.1f" $width $channel_width $channel_width]
}

# margins to the die and core edges
set west_edge [um [[[lindex $partitions 0] getBBox] xMin]]
set east_edge [um [[[lindex $partitions end] getBBox] xMax]]
set north_edge [tcl::mathfunc::max {*}[lmap inst $partitions {um [[$inst getBBox] yMax]}]]
set south_edge [tcl::mathfunc::min {*}[lmap inst $partitions {um [[$inst getBBox] yMin]}]]
foreach {side die core plan} [list \
    west [expr {$west_edge - $die_llx}] [expr {$west_edge - $core_llx}] $side_margin \
    east [expr {$die_urx - $east_edge}] [expr {$core_urx - $east_edge}] $side_margin \
    north [expr {$die_ury - $north_edge}] [expr {$core_ury - $north_edge}] $north_margin] {
  verdict [expr {[near $die $plan] && $core >= 0.0}] "margin $side" \
    [format "%.2f um to the die edge, %.2f um to the core edge, plan %.1f um to the die edge" $die $core $plan]
}
puts [format "      south strip %.2f um to the die edge, %.2f um to the core edge" \
  [expr {$south_edge - $die_lly}] [expr {$south_edge - $core_lly}]]

if {$failures} {
  puts "FAIL  top channels: $failures items failed"
  exit 1
}
puts "PASS  top channels"
