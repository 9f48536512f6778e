name,figure,value
event_builder,bench_cycles_per_frame,3
event_builder,bench_latency_cycles,89
event_builder,cell_area_um2,628180
event_builder,core_area_um2,5.0335e+06
event_builder,die_area_um2,5.21605e+06
event_builder,excepted_endpoints,72
event_builder,exceptions,20
event_builder,hold_slack_ns,0.038938
event_builder,max_delays_ns,8
event_builder,period_ns,24.95
event_builder,power_mw,95.6395
event_builder,setup_slack_ns,0.103067
event_builder,synth_cells,21881
event_builder,timed_endpoints,56813
event_builder,wire_length_um,2.17963e+06
stub_finder,bench_cycles_per_frame,3
stub_finder,bench_latency_cycles,89
stub_finder,cell_area_um2,310112
stub_finder,core_area_um2,994222
stub_finder,die_area_um2,1.01207e+06
stub_finder,excepted_endpoints,0
stub_finder,exceptions,2
stub_finder,hold_slack_ns,0.09523
stub_finder,period_ns,8.317
stub_finder,power_mw,15.6958
stub_finder,setup_slack_ns,0.106959
stub_finder,synth_cells,16938
stub_finder,timed_endpoints,17864
stub_finder,wire_length_um,1.1119e+06
