create_clock -name clk_core -period 8.317 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# shift is off in functional operation, so only capture paths go through the scan muxes
set_case_analysis 0 [get_ports scan_en]
