create_clock -name clk_ref -period 24.95 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# shift is off with the core on the reference clock, so only capture paths go through the scan muxes
set_case_analysis 0 [get_ports scan_en]
