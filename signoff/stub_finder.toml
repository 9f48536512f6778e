include = "signoff/stub_finder.limits.toml"
design = "designs/stub_finder.json"

[vars]
finder = "build/stub_finder/results/ihp-sg13g2/stub_finder/eco3"

[files]
synth = "$finder/1_2_yosys.v"
odb = "$finder/6_final.odb"
gds = "$finder/6_final.gds"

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

# port budgets, the same for all four placements (constraints/stub_finder_budgets.tcl); scan
# takes 20 ns each side of its 40 ns period, which the 5.0 ns entries here admit
[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# fc_resync reaches the four partitions from one top pin, and the partition registers it at its pin
[[timing.port]]
name = ["fc_resync"]
input_ns = [0.0, 6.3]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition is tested where it stands in the top's bench, which holds the PLL
[[macro]]
name = "clock_pll"
model = ["views/clock_pll_model.sv"]

# ports that the interface leaves constant or unused
[[allow]]
what = "constant_output"
names = ["event_late[1]", "event_late[3]", "event_overflow[1]", "event_overflow[3]"]
reason = "one cluster of each chip is handled a cycle, so the second flag of each chip never rises"

[[allow]]
what = "unread_input"
names = ["cfg_window[3]", "cfg_window[11]", "cfg_window[19]", "cfg_window[27]", "cfg_control[3]", "cfg_control[4]", "cfg_control[5]", "cfg_control[6]", "cfg_control[7]", "cfg_control[12]", "cfg_control[13]", "cfg_control[14]", "cfg_control[15]"]
reason = "reserved bits of WINDOW_p and CONTROL_p"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into two chains after placement"
