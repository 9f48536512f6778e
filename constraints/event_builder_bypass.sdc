source /opt/signoff/sdc.tcl

# reference clock
create_clock -name clk_ref -period 24.95 [get_ports clk_ref]

# mode
# pll_bypass changes only while rst_n is low, and the core runs from the reference here
set_case_analysis 1 [get_ports pll_bypass]
# test_mode changes only while rst_n is low, and no scan clock reaches the registers here
set_case_analysis 0 [get_ports test_mode]
# shift is off in functional operation, so only capture paths pass the scan muxes
set_case_analysis 0 [get_ports scan_en]

# axi clock
# the divided clock is defined on the axi mux behind the divider register, because the
# tree builder crashes on a generated clock at a register's output. In bypass the divider
# runs from the reference.
set core_clock_pin [get_pins u_clock_reset.u_test_mux.u_cell/X]
set axi_clock_pin [get_pins u_clock_reset.u_axi_mux.u_cell/X]
create_generated_clock -name clk_axi -source $core_clock_pin -master_clock clk_ref -divide_by 2 \
  $axi_clock_pin
# clk_axi_out forwards the axi clock, and the axi ports are timed from it. The tree builder
# stops (CTS-0114) on a second clock on the axi clock net, so the flow times the axi ports
# against clk_axi until the tree is built, and sign-off always reads the forwarded clock.
set axi_port_clock clk_axi
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_axi_out -source $axi_clock_pin -master_clock clk_axi -divide_by 1 \
    [get_ports clk_axi_out]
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

# front-end links and resync
set core_outside [at_mean_arrival clk_ref]
set links [get_ports {fe*_data[*] fc_resync}]
set_input_delay {*}$core_outside -max 3.3 $links
set_input_delay {*}$core_outside -min 0.0 $links

# serializer
set serializer [get_ports {ser_data[*] ser_start}]
set_output_delay {*}$core_outside -max 4.2 $serializer
set_output_delay {*}$core_outside -min 0.0 $serializer

# scan data, which passes functional paths while shift is off
set_input_delay {*}$core_outside -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# axi slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock $axi_port_clock -max 7.5 $axi_inputs
set_input_delay -clock $axi_port_clock -min 0.0 $axi_inputs
set_output_delay -clock $axi_port_clock -max 7.5 $axi_outputs
set_output_delay -clock $axi_port_clock -min 0.0 $axi_outputs

# pll control
set ref_outside [at_mean_arrival clk_ref]
set pll_inputs [get_ports {pll_enable pll_config[*]}]
set_input_delay {*}$ref_outside -max 10.0 $pll_inputs
set_input_delay {*}$ref_outside -min 0.0 $pll_inputs
set_output_delay {*}$ref_outside -max 10.0 [get_ports pll_lock]
set_output_delay {*}$ref_outside -min 0.0 [get_ports pll_lock]

# asynchronous inputs
# rst_n and axi_aresetn assert at any time and are released through reset synchronizers,
# and the bound keeps a release within one core period of every first stage
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# no hold check from the asynchronous resets, whose release is synchronized
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
# the pll's lock reaches only the first stages of two synchronizers, within one core period
set_max_delay 8.0 -ignore_clock_latency -from [get_pins u_pll/lock]
# no hold check from the pll's lock, which is asynchronous to both clocks
set_false_path -hold -from [get_pins u_pll/lock]
