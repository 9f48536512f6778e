# The tree builder balances the srams against the registers with strings of delay buffers, which
# clocks them last. Their clock pins leave the tree here and get their own feed after it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FINDER_SRAM)} {
    continue
  }
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
