include = "signoff/event_builder.limits.toml"
design = "design.json"

[vars]
top = "build/event_builder/results/ihp-sg13g2/event_builder/eco10"
finder = "build/stub_finder/results/ihp-sg13g2/stub_finder/eco3"
abstract = "build/event_builder/partition/results/ihp-sg13g2/stub_finder/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/event_builder_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/event_builder_bypass.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/event_builder_scan.sdc"]

# registers clocked apart
[[timing.offset]]
name = ["u_clock_reset.axi_divider*"]
reason = "The AXI divider is clocked from a net up the core tree, about 1.5 ns ahead of the core registers, so that the divided clock reaches the AXI registers with the core registers in func. In scan it stays on that net, and its port paths (rst_n, scan_en) keep their own slack checks with its real clock."

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["pll_enable", "pll_config*"]
modes = ["func", "bypass"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["pll_lock"]
modes = ["func", "bypass"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bypass"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bypass"]
output_ns = [0.0, 4.2]

# macros
[[macro]]
name = "clock_pll"
lef = "views/clock_pll.lef"
lib = { slow = "views/clock_pll_slow.lib", typical = "views/clock_pll_typ.lib", fast = "views/clock_pll_fast.lib" }
model = ["views/clock_pll_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition, hardened once and placed four times; its abstract is written by make event_builder-abstract
[[macro]]
name = "stub_finder"
lef = "$abstract/stub_finder.lef"
gds = "$finder/6_final.gds"
lib = { slow = "$abstract/stub_finder_slow.lib", typical = "$abstract/stub_finder_typ.lib", fast = "$abstract/stub_finder_fast.lib" }

# ports that the interface leaves constant or unused
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only"

[[allow]]
what = "constant_output"
names = ["axi_rdata[27]"]
reason = "no register has a readable bit 27"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on the scan chain where it passes from the core registers to the axi registers, which have their own clock tree"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[27]"]
reason = "no register has a writable bit 3 or 27"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func", "bypass"]
reason = "outside resets, asserted at any time and released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["scan"]
reason = "in test the resets bypass their synchronizers and are driven by the tester in step with the scan clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the pll's lock output has no relation to either clock"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# coverage
[[coverage.exclude]]
module = "stub_merger"
text = ["arrival_base = in_waiting", "arrival_kept = in_waiting", "arrival_tag = in_waiting", "end else if (write_late) begin"]
reason = "A stub set waits in the input register only if the queue is full when it arrives, which takes at least 29 kept stubs in the last crossing of one block and again in the first crossing of the next. With CLUSTERS = 4 a crossing gives at most 27 stubs, so in_waiting never rises in the top. The merger's own testbench (make merger-wait) drives its ports with up to 32 stubs a crossing and reaches the wait."
