set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common scan_out.tcl]
set chains 8
set stripe 30.0

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# serpentine over horizontal stripes, from the partitions down to the south edge
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {int((2000.0 - $y) / $stripe)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stub_finder"} {
    lappend partitions [list [lindex [center_of $inst] 0] $inst]
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] {lindex $entry 1}]

# scan flops by clock domain
set axi_names {}
foreach inst [all_registers -clock clk_axi -cells] {
  lappend axi_names [[sta::sta_to_db_inst $inst] getName]
}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[$inst getName] in $axi_names} {
    lappend axi_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# shares
# every chain gets an equal share of the top's flops. The axi flops fill the westmost
# chains, next to the axi pins, and the core flops are dealt out west to east, so that
# each chain runs under the partition it starts in.
set target [expr {int(ceil(([llength $core_flops] + [llength $axi_flops]) / double($chains)))}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [center_of $inst] 0] $inst]
}
set core_flops [lmap entry [lsort -real -index 0 $by_x] {lindex $entry 1}]
set axi_left $axi_flops
set core_next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set axi_count [expr {min($target, [llength $axi_left])}]
  set axi_part($chain) [lrange $axi_left 0 [expr {$axi_count - 1}]]
  set axi_left [lrange $axi_left $axi_count end]
  set core_count [expr {$target - $axi_count}]
  set core_part($chain) [lrange $core_flops $core_next [expr {$core_next + $core_count - 1}]]
  incr core_next $core_count
}

# scan enable on every flop, behind the port buffer where there is one
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm X] getNet]
    break
  }
}
foreach inst [concat $core_flops $axi_flops] {
  [$inst findITerm SCE] connect $enable
}

# chain k starts in chain k mod 2 of partition k div 2 and ends at scan_out[k]
for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [lindex $partitions [expr {$chain / 2}]]
  set partition_out [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set previous [output_net $partition_out "scan_chain${chain}_partition"]
  set launch_clock [[$partition findITerm clk] getNet]

  set members [concat [serpentine $core_part($chain) $stripe] [serpentine $axi_part($chain) $stripe]]

  # Neither the chain nor its core part ahead of the lockup latch may end on the first stage of a
  # synchronizer, so such a flop moves one place up.
  set ends [list [expr {[llength $members] - 1}]]
  set first_axi [lsearch -exact [lmap inst $members {expr {[$inst getName] in $axi_names}}] 1]
  if {$first_axi > 0} {
    lappend ends [expr {$first_axi - 1}]
  }
  foreach end $ends {
    if {$end > 0 && [string match *stage1* [[lindex $members $end] getName]]} {
      set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
    }
  }

  set lockup ""
  foreach inst $members {
    # lockup latch
    # the axi registers hang on their own tree, so the step from the core registers into
    # them passes a latch that holds the data through the core clock's high phase
    if {$lockup eq "" && [$inst getName] in $axi_names} {
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
      lassign [$inst getLocation] x y
      $lockup setLocation $x $y
      $tie setLocation $x $y
      $lockup setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      [$tie findITerm L_HI] connect [new_net scan_lockup_reset_$chain]
      [$lockup findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$lockup findITerm GATE_N] connect $launch_clock
      [$lockup findITerm D] connect $previous
      set previous [output_net [$lockup findITerm Q] scan_lockup_q_$chain]
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain${chain}_[$inst getName]"]
    set launch_clock [[$inst findITerm CLK] getNet]
  }

  connect_scan_out $block $chain $previous

  utl::info FLW 945 [format "chain %d: %s scan_out\[%d\], then %d core and %d axi flops%s, from %s to %s" \
    $chain [$partition getName] [expr {$chain % 2}] [llength $core_part($chain)] [llength $axi_part($chain)] \
    [expr {$lockup eq "" ? "" : " behind [$lockup getName]"}] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# every new path constrained
check_setup -verbose
