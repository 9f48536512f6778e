# usage: openroad -no_init -exit -db PLACED.odb scripts/check_floorplan_stub_finder.tcl

# targets of the specification
set utilization_target 52.0
set utilization_tolerance 3.0
set halo_target 8.0
set scan_chains_target 2
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set stack {
  {{*chip\[0\]*ring*bank\[1\]*} R0}
  {{*chip\[0\]*ring*bank\[0\]*} MX}
  {{*chip\[1\]*ring*bank\[1\]*} R0}
  {{*chip\[1\]*ring*bank\[0\]*} MX}
}

# flow settings
set settings {}
set config [open [file join [file dirname [info script]] .. flow stub_finder config.mk]]
while {[gets $config line] >= 0} {
  if {[regexp {^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  set value [dict get $::settings $name]
  while {[regexp {\$\((\w+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}

set failures 0
proc verdict {ok item text} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_of [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set die [box_of [$block getDieArea]]
lassign $die die_llx die_lly die_urx die_ury

# srams, north to south
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq [setting FINDER_SRAM]} {
    lappend srams $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set ordered [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams]

# macro orientations and order
set ok [expr {[llength $ordered] == [llength $stack]}]
set text "[llength $ordered] srams"
foreach inst $ordered level $stack {
  if {$inst eq "" || $level eq ""} {
    continue
  }
  lassign $level pattern orientation
  set name [string map {\\ {}} [$inst getName]]
  set facing [expr {[$inst getOrient] eq "R0" ? "south" : ([$inst getOrient] eq "MX" ? "north" : "[$inst getOrient]")}]
  append text ", $name [$inst getOrient] (pins $facing)"
  if {![string match $pattern $name] || [$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {LOCKED FIRM}} {
    set ok 0
  }
  lassign [box_of [$inst getBBox]] llx lly urx ury
  if {abs(($llx - $die_llx) - ($die_urx - $urx)) > 1.0 || $llx < $core_llx || $urx > $core_urx || $lly < $core_lly || $ury > $core_ury} {
    set ok 0
    append text " off centre or outside the core"
  }
}
verdict $ok orientation $text

# halos and channel keep-outs
set halo [expr {max($halo_target, [setting FINDER_SRAM_HALO])}]
set intruders {}
foreach inst $ordered {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  set keepout [list [expr {$llx - $halo}] [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]]
  foreach cell $cells {
    if {[overlap $keepout [box_of [$cell getBBox]]] > 0} {
      lappend intruders [$cell getName]
    }
  }
}
verdict [expr {![llength $intruders] && [setting FINDER_SRAM_HALO] >= $halo_target}] halo \
  "[setting FINDER_SRAM_HALO] um set, $halo um around each sram checked, [llength $intruders] cells inside [lrange $intruders 0 2]"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_of [$blockage getBBox]]
  }
}
set open {}
foreach inst $ordered {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  foreach channel [list [list $core_llx $lly $llx $ury] [list $urx $lly $core_urx $ury]] {
    set covered 0.0
    foreach box $soft {
      set covered [expr {max($covered, [overlap $channel $box])}]
    }
    if {$covered < 0.99 * [overlap $channel $channel]} {
      lappend open [string map {\\ {}} [$inst getName]]
    }
  }
}
verdict [expr {![llength $open]}] channels "soft blockages over both side margins of every sram [expr {[llength $open] ? "missing beside [lsort -unique $open]" : ""}]"

# utilization over rows outside keep-outs
set available 0.0
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] llx lly urx ury
  set spans {}
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $ury && $by1 > $lly && $bx0 < $urx && $bx1 > $llx} {
      lappend spans [list [expr {max($llx, $bx0)}] [expr {min($urx, $bx1)}]]
    }
  }
  set free [expr {$urx - $llx}]
  set reach $llx
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    set from [expr {max($from, $reach)}]
    if {$to > $from} {
      set free [expr {$free - ($to - $from)}]
      set reach $to
    }
  }
  set available [expr {$available + $free * ($ury - $lly)}]
}
set area 0.0
set spare_area 0.0
foreach cell $cells {
  set cell_area [expr {[um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$cell getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
set utilization [expr {100.0 * $area / $available}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2 over %.0f um2 of rows outside keep-outs, %.1f%% without %.0f um2 of spares), target %.0f%%" \
    $utilization $area $available [expr {100.0 * ($area - $spare_area) / $available}] $spare_area $utilization_target]

# pin sides
set band_c_top [tcl::mathfunc::min {*}[lmap inst $ordered {um [[$inst getBBox] yMin]}]]
set sram_llx [tcl::mathfunc::min {*}[lmap inst $ordered {um [[$inst getBBox] xMin]}]]
set sram_urx [tcl::mathfunc::max {*}[lmap inst $ordered {um [[$inst getBBox] xMax]}]]
proc side_of {bterm} {
  set box [box_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
  lassign $box llx lly urx ury
  set x [expr {($llx + $urx) / 2.0}]
  set y [expr {($lly + $ury) / 2.0}]
  if {$lly <= $::die_lly} {return [list south $x $y]}
  if {$ury >= $::die_ury} {return [list north $x $y]}
  if {$llx <= $::die_llx} {return [list west $x $y]}
  if {$urx >= $::die_urx} {return [list east $x $y]}
  return [list inside $x $y]
}
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$port unplaced"
    continue
  }
  lassign [side_of $bterm] side x y
  regsub {\[\d+\]$} $port {} base
  switch -glob $base {
    fea_data - fc_resync {set ok [expr {$side eq "north" && $x < $sram_llx}]}
    feb_data {set ok [expr {$side eq "north" && $x > $sram_urx}]}
    west_* {set ok [expr {$side eq "west" && $y < $band_c_top}]}
    east_* {set ok [expr {$side eq "east" && $y < $band_c_top}]}
    default {set ok [expr {$side eq "south"}]}
  }
  if {!$ok} {
    lappend misplaced "$port $side"
  }
  dict set heights $port $y
}
foreach {west east} {west_in east_out west_out east_in} {
  dict for {port y} $heights {
    if {[string match ${west}_* $port]} {
      set twin [string map [list $west $east] $port]
      if {![dict exists $heights $twin] || abs($y - [dict get $heights $twin]) > 0.01} {
        lappend misplaced "$port not level with $twin"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] pins "[dict size $heights] ports, misplaced: [lrange $misplaced 0 4]"

# scan chains, traced through buffers from scan_in to scan_out
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      }
    }
  }
  return $found
}
# spare flops stay off the chains
set scan_flops 0
set spare_flops 0
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$cell getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set complete 0
set lengths {}
set visited 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set next [loads_through_buffers [$bterm getNet]]
  while {[llength $next] == 1 && [string match *ITerm* [lindex $next 0]] && $length <= $scan_flops} {
    incr length
    set inst [[lindex $next 0] getInst]
    set next [loads_through_buffers [[$inst findITerm Q] getNet]]
  }
  if {[llength $next] == 1 && [string match *BTerm* [lindex $next 0]] && [string match {scan_out*} [[lindex $next 0] getName]]} {
    incr complete
    lappend lengths $length
    incr visited $length
  }
}
verdict [expr {$complete == $scan_chains_target && [setting FINDER_SCAN_CHAINS] == $scan_chains_target && $visited == $scan_flops && $scan_flops > 0}] \
  scan "$complete chains of [join $lengths {, }] flops, $visited of $scan_flops scan flops, $spare_flops spare flops apart, target $scan_chains_target chains"

# routing layers
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && [$layer getRoutingLevel] > $top) || ($supply && [$layer getName] ne $supply_pin_layer)} {
        lappend high "[$bterm getName] [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top} {
      lappend high "[$net getName] wire"
      break
    }
  }
}
set ok [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer && ![llength [lsort -unique $high]]}]
verdict $ok layers "flow routes [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply pins on $supply_pin_layer, above them: [lrange [lsort -unique $high] 0 4]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
