# output drivers
# buffer_ports gives every output the smallest buffer. Each is sized here for its port's load in
# the top (stub_finder_loads.sdc), to the smallest buffer that meets the load at a quarter of its
# capacitance limit at the slow corner (0.3 pF for sg13g2_buf_1), which keeps the edge at the pin
# fast enough for the long nets of the top. repair_design and the later repairs may still size up.
set output_buffers {0.075 sg13g2_buf_1 0.15 sg13g2_buf_2 0.3 sg13g2_buf_4 0.6 sg13g2_buf_8 1.2 sg13g2_buf_16}

set block [ord::get_db_block]
set sized [dict create]
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} continue
  foreach {limit cell} $output_buffers {
    if {$load <= $limit} break
  }
  if {$master ne $cell} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
  }
  dict incr sized $cell
}
utl::info FLW 964 "output buffers sized for their loads: $sized"
