# scan_out tie
# The scan_out ports are tied low in the RTL. The load that the tie cell drives on the way to
# the port, the port itself or a buffer's input, moves to the chain's last flop, and the tie
# cell goes if nothing else uses it.
proc connect_scan_out {block chain previous} {
  set load [$block findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 965 "scan_out\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {!$inputs} {
      break
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      utl::error FLW 966 "scan_out\[$chain\] is driven by [$master getName], not by a tie cell"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $previous
  if {![llength [$net getITerms]] || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  return $load
}
