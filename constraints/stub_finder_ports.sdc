set clock [get_property [lindex [all_clocks] 0] name]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# front-end links and fast control
set links [get_ports {fea_data[*] feb_data[*] fc_resync}]
set_input_delay {*}$outside -max 5.0 $links
set_input_delay {*}$outside -min 0.0 $links

# neighbour links
set neighbour_in [get_ports {west_in_* east_in_*}]
set neighbour_out [get_ports {west_out_* east_out_*}]
set_input_delay {*}$outside -max 5.0 $neighbour_in
set_input_delay {*}$outside -min 0.0 $neighbour_in
set_output_delay {*}$outside -max 5.0 $neighbour_out
set_output_delay {*}$outside -min 0.0 $neighbour_out

# configuration
set configuration [get_ports {cfg_window[*] cfg_control[*] cfg_commit}]
set_input_delay {*}$outside -max 5.0 $configuration
set_input_delay {*}$outside -min 0.0 $configuration
set_output_delay {*}$outside -max 5.0 [get_ports cfg_applied]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_applied]

# core reset, released at the top in step with the clock
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# stub bus and event counts
set results [get_ports {stub_* event_*}]
set_output_delay {*}$outside -max 5.0 $results
set_output_delay {*}$outside -min 0.0 $results

# scan
set_input_delay {*}$outside -max 5.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
