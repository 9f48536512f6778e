# event_builder: the top, with four stub_finder partitions, 16 SRAMs and the PLL
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail, PLL supply included; each partition holds the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clock periods by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.317

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 16.634

[[timing.clock]]
name = ["clk_axi"]
modes = ["bypass"]
period_ns = 49.9

[[timing.clock]]
name = ["clk_ref"]
modes = ["func", "bypass"]
period_ns = 24.95

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# port budgets by interface and mode
[[timing.port]]
name = ["fe*", "fc_*"]
modes = ["func", "bypass"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["ser_*"]
modes = ["func", "bypass"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bypass"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_cycles_per_frame"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 90

# outline at 52% partition utilization: 3,320 x 1,571.10 um
[[goal]]
figure = "die_area_um2"
max = 5216100
