create_clock -name clk_core -period 8.317 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan enable
# scan_en is left free here so that shift paths get hold repair. It changes only in scan, whose
# clock period is 40 ns, so its paths get four core cycles for setup and keep hold at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

source $::env(FINDER_PORTS_SDC)
