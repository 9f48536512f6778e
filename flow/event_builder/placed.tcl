# cells in the channels and above the partitions
# The strip is full, and the placer spills logic into the rows above the partitions and into
# the channels, from where its nets cross the partitions, over which only TopMetal1 is free.
# Every cell there that does not serve a north port goes back to the top of the strip at the
# same x, and the legalizer spreads them.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set partition_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stub_finder"} {
    set partition_bottom [[$inst getBBox] yMin]
  }
}

set north_nets {}
foreach port [$block getBTerms] {
  if {[[$port getBBox] yMax] >= $die_top} {
    dict set north_nets [[$port getNet] getName] 1
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$y < $partition_bottom} continue
  set serves_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $north_nets [[$iterm getNet] getName]]} {
      set serves_port 1
    }
  }
  if {$serves_port} continue
  $inst setLocation $x [expr {$partition_bottom - [ord::microns_to_dbu 12.0]}]
  incr moved
}
utl::info FLW 946 "$moved cells moved from the channels and the north rows into the strip"

# serializer registers at their pins
# ser_data and ser_start leave the strip on its east edge with 4.2 ns of the period outside, so
# each output register stands beside its pin, with only the port buffer after it. Timing-driven
# placement may have buffered the outputs already, so the walk passes single-input buffers.
set core_right [[$block getCoreArea] xMax]
set placed_registers 0
foreach port [$block getBTerms] {
  if {![regexp {^ser_(data\[\d+\]|start)$} [$port getName]]} continue
  set driver [[$port getNet] getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm CLK] eq "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set driver NULL
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 947 "no register drives [$port getName]"
  }
  set register [$driver getInst]
  set box [$port getBBox]
  set width [[$register getMaster] getWidth]
  $register setLocation [expr {$core_right - $width - [ord::microns_to_dbu 6.0]}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  incr placed_registers
}
utl::info FLW 948 "$placed_registers serializer registers placed at their pins"

source [file join [file dirname [info script]] scan_stitch.tcl]

# the partial blockage of global placement (global_place_pre.tcl), which the detailed placer would
# take for a hard one
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 991 "$removed partial blockages removed"

source [file join [file dirname [info script]] .. common spares.tcl]
