source /opt/signoff/sdc.tcl

# scan clock
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# reference clock, which keeps the pll control registers off the chains
create_clock -name clk_ref -period 24.95 [get_ports clk_ref]

# mode
# test_mode changes only while rst_n is low, and it puts every core and axi register on the scan clock
set_case_analysis 1 [get_ports test_mode]

# forwarded clock
# clk_axi_out carries the scan clock in test, and the axi ports are timed from it once the
# tree is built, as in the functional modes
set axi_port_clock clk_scan
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_axi_out -source [get_pins u_clock_reset.u_axi_mux.u_cell/X] \
    -master_clock clk_scan -divide_by 1 [get_ports clk_axi_out]
  set axi_port_clock clk_axi_out
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# partition outputs
# each partition ties the upper bit of every chip's late and overflow count low, because its
# decoders and rings report at most one such event a cycle.
set_case_analysis 0 [get_pins {u_finder*/event_late[1] u_finder*/event_late[3] u_finder*/event_overflow[1]
  u_finder*/event_overflow[3]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan, links, serializer, resets and static inputs
# in test the resets bypass their synchronizers and act straight on the registers.
set scan_outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_en scan_in[*] fe*_data[*] fc_resync rst_n axi_aresetn pll_bypass}]
set scan_outputs [get_ports {scan_out[*] ser_data[*] ser_start}]
set_input_delay {*}$scan_outside -max 10.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 10.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# axi slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock $axi_port_clock -max 10.0 $axi_inputs
set_input_delay -clock $axi_port_clock -min 0.0 $axi_inputs
set_output_delay -clock $axi_port_clock -max 10.0 $axi_outputs
set_output_delay -clock $axi_port_clock -min 0.0 $axi_outputs

# pll control
set ref_outside [at_mean_arrival clk_ref]
set pll_inputs [get_ports {pll_enable pll_config[*]}]
set_input_delay {*}$ref_outside -max 10.0 $pll_inputs
set_input_delay {*}$ref_outside -min 0.0 $pll_inputs
set_output_delay {*}$ref_outside -max 10.0 [get_ports pll_lock]
set_output_delay {*}$ref_outside -min 0.0 [get_ports pll_lock]

# asynchronous inputs
# the pll's lock reaches only the first stages of two synchronizers, within one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_pins u_pll/lock]
# no hold check from the pll's lock, which is asynchronous to both clocks
set_false_path -hold -from [get_pins u_pll/lock]
