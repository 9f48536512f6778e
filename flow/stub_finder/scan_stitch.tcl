set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common scan_out.tcl]
set core [$block getCoreArea]
set chains $::env(FINDER_SCAN_CHAINS)
set stripe $::env(FINDER_SCAN_STRIPE)

# scan flops, found by their scan pins
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 931 "no scan flops to stitch"
}

# serpentine order over horizontal stripes, bottom to top
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row [expr {int($y / $stripe)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

# scan enable on every flop, behind the port buffer where there is one
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1} {
  set buffer [[lindex $loads 0] getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set enable [[$buffer findITerm X] getNet]
  }
}
foreach inst $ordered {
  [$inst findITerm SCE] connect $enable
}

# chains of equal length, scan_in[k] to scan_out[k]
set length [expr {int(ceil([llength $ordered] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # A chain must not end on the first stage of a synchronizer, so such a flop moves one place up.
  if {[string match *stage1* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  set load [connect_scan_out $block $chain $previous]

  # port buffer
  # Port buffering ran before the chain existed, so a port that the last flop now drives directly
  # gets its own buffer, placed at the pin for legalization to settle.
  if {[string match *dbBTerm $load]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out${chain}_buffer"]
    set output [odb::dbNet_create $block "scan_out${chain}_port"]
    $load connect $output
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    set pin [lindex [$load getBPins] 0]
    set box [$pin getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
  }

  utl::info FLW 934 "chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

global_connect

# every new path constrained
check_setup -verbose
