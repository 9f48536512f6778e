# scan flops
# Every register becomes its scan twin, except those on the reference clock: the pll control
# registers and the lock synchronizer behind pll_lock stay plain flops off the chains, so that
# shifting never moves the pll's pins. The swap is done by hand so that those registers can be
# left out, and ahead of the power grid, after which scan_replace crashes on IHP.
set block [ord::get_db_block]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set reference_flops {}
foreach iterm [[[$block findBTerm clk_ref] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend reference_flops [[$iterm getInst] getName]
  }
}

set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set name [$inst getName]
  if {$name in $reference_flops} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}

utl::info FLW 941 "$swapped flops swapped for scan flops, [llength $kept] kept on clk_ref"
if {![llength $kept] || !$swapped} {
  utl::error FLW 942 "expected registers on and off the chains, found $swapped and [llength $kept]"
}
