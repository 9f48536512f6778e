create_clock -name clk_core -period 8.317 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

source $::env(FINDER_PORTS_SDC)

# scan enable
# scan_en is left free here so that shift paths get hold repair. It moves only in scan, whose
# period is 40 ns, so the flow gives it no outside delay at the core period instead of the 5.0 ns
# budget, which would ask its buffer tree to reach 1,900 flops and clock gates in 3 ns.
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
