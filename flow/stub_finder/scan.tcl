# Scan flops go in ahead of the power grid, because scan_replace crashes on IHP once the grid is built.
set_dft_config -max_chains $::env(FINDER_SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
scan_replace
report_dft_config
