# forwarded clock
# the port buffer of clk_axi_out makes the tree builder take the whole axi clock net as
# buffered already, and it then builds no tree for the axi registers. The buffer is taken
# out here, and the port is driven again from the tree once it is built.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_axi_out] getNet]
set port_buffers {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1"} {
    lappend port_buffers [[$iterm getInst] getName]
  }
}
if {[llength $port_buffers] != 1} {
  utl::error FLW 931 "expected one port buffer on clk_axi_out, found [llength $port_buffers]"
}
remove_buffers {*}$port_buffers
