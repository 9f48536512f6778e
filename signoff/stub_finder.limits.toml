# stub_finder: the partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the planned 15,000

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; the top holds the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clock periods by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.317

[[timing.clock]]
name = ["clk_ref"]
modes = ["bypass"]
period_ns = 24.95

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# drivers and loads; port budgets are the partition's own
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# outline at 52% utilization: 790 x 1,281.10 um
[[goal]]
figure = "die_area_um2"
max = 1012100
