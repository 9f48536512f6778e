name,figure,value
stub_finder,bench_cycles_per_frame,3
stub_finder,bench_latency_cycles,89
stub_finder,cell_area_um2,296068
stub_finder,core_area_um2,1.00897e+06
stub_finder,die_area_um2,1.027e+06
stub_finder,excepted_endpoints,0
stub_finder,exceptions,2
stub_finder,hold_slack_ns,0.001855
stub_finder,period_ns,8.317
stub_finder,power_mw,15.5365
stub_finder,setup_slack_ns,0.014037
stub_finder,synth_cells,16608
stub_finder,timed_endpoints,17864
stub_finder,wire_length_um,1.06094e+06
