# usage: SPARE_CELLS=... SPARE_TIE_LOW=... SPARE_TIE_HIGH=... SPARE_HIGH_PINS=... [SPARE_FLOPS_FREE=1]
#   openroad -no_init -exit -db X.odb scripts/check_spares.tcl
# SPARE_FLOPS_FREE=1 is for a database from before the tree, where the spare flops are not yet
# dont_touch.

set reach 100.0
set spread 50.0

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  spares: no database loaded"
  exit 1
}
foreach name {SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_HIGH_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  spares: $name not set"
    exit 1
  }
}
set flops_free [expr {[info exists ::env(SPARE_FLOPS_FREE)] && $::env(SPARE_FLOPS_FREE)}]
set ties [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set failed 0
proc examples {names} {
  return [expr {[llength $names] ? " ([join [lrange $names 0 2] {, }])" : ""}]
}
proc verdict {ok item detail} {
  global failed
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    set failed 1
  }
}

# clusters and registers
set clusters {}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {![[$inst getMaster] isBlock] && ([[$inst getMaster] findMTerm CLK] ne "NULL"
             || [[$inst getMaster] findMTerm GATE] ne "NULL")} {
    lappend registers $inst
  }
}
set spares [concat {*}[dict values $clusters]]

set incomplete {}
dict for {cluster members} $clusters {
  set found [lmap inst $members {[$inst getMaster] getName}]
  foreach name [concat $::env(SPARE_CELLS) $ties] {
    set index [lsearch -exact $found $name]
    if {$index < 0} {
      lappend incomplete "spare_$cluster lacks $name"
      break
    }
    set found [lreplace $found $index $index]
  }
}
verdict [expr {[dict size $clusters] > 0 && ![llength $incomplete]}] clusters \
  "[dict size $clusters] clusters of [llength $spares] cells, [llength $incomplete] incomplete[examples $incomplete]"

# clusters held together
set centres {}
set strays {}
dict for {cluster members} $clusters {
  set points [lmap inst $members {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $cluster [list $x $y]
  foreach inst $members point $points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spread} {
      lappend strays [$inst getName]
    }
  }
}
verdict [expr {![llength $strays]}] together \
  [format "%d spare cells more than %.0f um from their cluster's centre%s" [llength $strays] $spread [examples $strays]]

# reach
set far {}
set farthest 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest ""
  dict for {cluster point} $centres {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    lappend far [$inst getName]
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
  }
}
verdict [expr {[llength $registers] > 0 && ![llength $far]}] reach \
  [format "%d registers, farthest %.1f um from a cluster, limit %.0f um, %d beyond%s" \
    [llength $registers] $farthest $reach [llength $far] [examples $far]]

# inputs tied, outputs open
# Inputs are held by a tie cell of the same cluster: high on SPARE_HIGH_PINS, low on the rest.
set loose {}
set loaded {}
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set is_tie [expr {[[$inst getMaster] getName] in $ties}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [$inst getName]/[$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      set wanted [expr {[$mterm getName] in $::env(SPARE_HIGH_PINS) ? $::env(SPARE_TIE_HIGH) : $::env(SPARE_TIE_LOW)}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[$driver getInst] getName] ni [lmap member [dict get $clusters $cluster] {$member getName}]
          || [[[$driver getInst] getMaster] getName] ne $wanted || [llength [$net getBTerms]]} {
        lappend loose $pin
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {$net eq "NULL"} continue
      set others [lsearch -all -inline -not [lmap other [$net getITerms] {[$other getInst] getName}] [$inst getName]]
      if {$is_tie} {
        set others [lsearch -all -inline -not -glob $others spare_${cluster}_*]
      }
      if {[llength $others] || [llength [$net getBTerms]]} {
        lappend loaded $pin
      }
    }
  }
}
verdict [expr {![llength $loose]}] tied "[llength $loose] spare inputs not held by their own tie cell[examples $loose]"
verdict [expr {![llength $loaded]}] open "[llength $loaded] spare outputs with a load[examples $loaded]"

# dont_touch
set free {}
set free_flops 0
foreach inst $spares {
  if {[$inst isDoNotTouch]} continue
  if {$flops_free && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    incr free_flops
    continue
  }
  lappend free [$inst getName]
}
verdict [expr {![llength $free]}] dont_touch \
  "[llength $free] spare cells free[examples $free][expr {$flops_free ? ", $free_flops flops left free before the tree" : ""}]"

# placed in free rows
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set misplaced {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend misplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  foreach obstacle $obstacles {
    if {[$box xMin] < [$obstacle xMax] && [$box xMax] > [$obstacle xMin]
        && [$box yMin] < [$obstacle yMax] && [$box yMax] > [$obstacle yMin]} {
      lappend misplaced [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $misplaced]}] placed "[llength $misplaced] spare cells unplaced or over a macro or blockage[examples $misplaced]"

set area 0.0
foreach inst $spares {
  set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
if {$failed} {
  puts "FAIL  spares of [$block getName]"
  exit 1
}
puts [format "PASS  spares of %s: %d clusters, %.0f um2" [$block getName] [dict size $clusters] $area]
exit 0
