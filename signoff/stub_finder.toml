include = "signoff/stub_finder.limits.toml"
design = "designs/stub_finder.json"

[files]
synth = "build/stub_finder/results/ihp-sg13g2/stub_finder/base/1_2_yosys.v"
odb = "build/stub_finder/results/ihp-sg13g2/stub_finder/base/6_final.odb"
gds = "build/stub_finder/results/ihp-sg13g2/stub_finder/base/6_final.gds"

# modes, each clock file followed by the interface constraints
[[mode]]
name = "func"
sdc = ["constraints/stub_finder_func.sdc", "constraints/stub_finder_ports.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/stub_finder_bypass.sdc", "constraints/stub_finder_ports.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/stub_finder_scan.sdc", "constraints/stub_finder_ports.sdc"]

# port budgets, the same for all four placements
[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition is tested where it stands in the top's bench, which holds the PLL
[[macro]]
name = "clock_pll"
model = ["views/clock_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into two chains after placement"
