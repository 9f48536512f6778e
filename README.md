# Strip-cluster event builder

The event builder is the strip-cluster event builder of a tracker concentrator ASIC in IHP SG13G2.
It receives the cluster frames of eight front-end strip chips on 16-bit links, stores each chip's
clusters in an SRAM ring by bunch crossing, pairs inner with outer clusters into stubs as each
crossing closes, ranks them by bend and streams one 768-bit block per eight crossings to the
serializer. It runs at 120.24 MHz from a PLL that triples the 40.08 MHz reference, and holds an
AXI4-Lite register file with event counters. The top level `event_builder` contains four hardened
`stub_finder` partitions (two chips each, four two-port 256x32 SRAMs each) and the PLL macro
`clock_pll`.

<img src="runs/pictures/event_builder_r6_floorplan.png" width="640" alt="event_builder floorplan, run ev-r6">

The picture shows the top of run ev-r6 on its 3,320 um by 1,571.10 um die: the four `stub_finder`
partitions (blue) in a row along the north, each with its four SRAMs (yellow, the middle two
abutting), the PLL (red) at the south-west corner, and the standard cells of the top (grey) in the
south strip. It is drawn by `scripts/floorplan_picture.tcl` and `scripts/floorplan_picture.py`
from the database after global routing. The signed-off top (ev-r6, variant eco6) is [runs/pictures/event_builder_r6_routed.png](runs/pictures/event_builder_r6_routed.png), drawn by `scripts/layout_picture.py` from its GDS; the other routed layouts are in [runs/pictures/](runs/pictures).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

Both levels give SIGNOFF PASS on their final layouts, and every own check passes. The design is
not yet released: those layouts have still to be rebuilt by one `make signoff` from a clean
checkout (last paragraph). The partition `stub_finder` is signed off on its 52% outline: a
whole `signoff run` of its final layout gives SIGNOFF PASS (run sf-r4, variant eco2, commit
1d8f1c1, verdict in [runs/signoff_stub_finder.txt](runs/signoff_stub_finder.txt), record in
[runs/sf-r4-outline.rst](runs/sf-r4-outline.rst)). Rebuilt from synthesis at commit 52eba01, it
gave the same figures and SIGNOFF PASS again.

The top `event_builder` is signed off on its 52% outline: a whole `signoff run` of its final layout
gives SIGNOFF PASS, 30 checks, with setup +0.083 ns and hold +0.030 ns in every mode and corner
and DRC and LVS clean (run ev-r6, variant eco6, sign-off run ev-so10 at commit 6ffff1f, verdict in
[runs/signoff_event_builder.txt](runs/signoff_event_builder.txt), record in
[runs/ev-r6-repair.rst](runs/ev-r6-repair.rst)). Under sign-off's release bars (`--release`,
commit 5099cf6) both levels give SIGNOFF PASS on the same layouts. The strip is levelled by a partial blockage over
its east end during placement, the merger's clock gates are moved up the core tree, and repair and
antenna repair after global routing are on. Detailed routing reached no violation in 24 minutes,
and six post-route repair rounds followed: func slow, func fast hold, scan slow hold and three
mending rounds in func slow, which sized up the last capacitance pins, closed setup by sizing and
pin swaps, buffered the three ports that met logic, and routed the long partition output nets
again at twice the spacing.

Every own check passes on the final layouts (commit 6ffff1f): flat timing on sign-off's
extraction of each level at each corner meets setup and hold in every mode and corner with
sign-off's figures and holds the partitions' budgets in all four placements; insertion delay
(4.919 ns at the slow corner against 5.1 ns), utilization, channels and the PLL checks (keep-out,
supply isolation, interface timing in every mode and corner) pass; a pattern shifts through all
eight scan chains of the routed netlist with no bit wrong. `signoff/pending` is empty. The
partition's own checks pass. The four-state run and the merger's testbench simulate the RTL and
run in CI. `make handoff` builds every view of both levels from the last round (43 files), and the
top's slow timing model matches flat timing on its `clk_ref` arcs (record ev-r6).

The final layouts were reached over several runs, with scripts that changed between the rounds,
so one `make signoff` from a clean checkout has yet to rebuild them end to end. The committed
chain repeats exactly where it was run again: its first repair round from the routed base gave a
layout equal to ev-r6's byte for byte.

## RTL freeze

The RTL is frozen at commit f0a8477. No run since has called for a change to it. A later RTL
change needs a reason from a report, a review or a failing test, given in its commit.

## Outline

Both levels are built on the outline that 52% partition utilization gives, and the limits hold it
as a goal on the die area.

| outline | width (um) | height (um) | area (um2) | goal (um2) |
|---|---|---|---|---|
| partition `stub_finder` | 790.00 | 1,281.10 | 1,012,069 | 1,012,100 |
| die `event_builder` | 3,320.00 | 1,571.10 (40.52 + 1,281.10 + 249.48) | 5,216,052 | 5,216,100 |

Partition utilization is measured after placement, as its budget is defined, and reads 46.43%
(265,004 um2 of the 570,757 um2 left by the SRAMs and their halos, run sf-r4). The outline was
derived from the previous final partition's 296,068 um2 of cells. The final layout holds
297,543 um2, or 52.13%, because the tree, the repairs and two rounds of post-route repair add
their buffers and hold cells.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per frame | 3.0 | 3 | bench run workload, f0a8477 |
| latency, pins to block header | 90 cycles | 89 | bench run workload, f0a8477 |
| bench runs (RTL) | all pass | 11 of 11 at both levels | signoff run, 864c88c |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one exclusion | build/verif cov_top_new and cov_finder_new, 864c88c |
| mutants, top bench | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | runs/verification.rst, 864c88c |
| partition cells, first synthesis | 15,000 planned | 15,235 without buffers at CLUSTERS = 4 (16,608 in sign-off's count of the final synthesis) | sf-s2, e386f26 |
| top cells, first synthesis | 13,000 planned | 19,594 without buffers, partitions and PLL excluded | ev-p4, f0a8477 |
| partition outline (die area) | at most 1,012,100 um2 | 1,012,069 um2 (790 x 1,281.10 um) | sign-off goals on sf-r4 eco2, 1d8f1c1 |
| partition utilization, after placement | 52% | 46.43% (265,004 um2 of 570,757 um2); 52.13% on the final layout, not judged | own check on sf-r4 (placement of variant base; eco2), rebuilt at 52eba01 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, setup +0.122 ns, hold +0.080 ns, DRC and LVS clean | sf-r4 eco2, 1d8f1c1 |
| partition power | none | 15.7 mW on the workload | sf-r4 eco2, 1d8f1c1 |
| top power | none | 94.7 mW on the workload, the partitions at their own 15.69 mW each; the PLL counts only what its Liberty states | ev-so10 on ev-r6 eco6, 6ffff1f |
| partition scan shift | both chains | 956 and 955 flops, no bit wrong | make scan-shift-stub_finder on sf-r4 eco2, 1d8f1c1 |
| crossing number and COMMIT_p wrap | checked on both sides | both wraps pass, the planted fault fails | make wrap, edaa8e9 |
| top outline (die area) | at most 5,216,100 um2 | 5,216,052 um2 (3,320 x 1,571.10 um), goal passes | ev-so10 on ev-r6 eco6, 6ffff1f |
| top setup, slow corner | met | +0.083 ns in func (eco5: +0.071 ns; eco3: -0.592 ns; ev-r5: -24.9 ns) | ev-so10 on ev-r6 eco6, 6ffff1f |
| top hold, removal and recovery | met | met in every mode and corner, worst +0.030 ns | ev-so10 on ev-r6 eco6, 6ffff1f |
| top routing violations | 0 | 0 (router and sign-off's routing check), DRC and LVS clean, antenna rules met | ev-so10 on ev-r6 eco6, 6ffff1f |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (eco5: SIGNOFF PASS in ev-so8); not yet repeated by one `make signoff` from a clean checkout | ev-so10 on ev-r6 eco6, 6ffff1f |
| channels between partitions | 40 um at most | 39.92 um | own check on ev-r6 eco6, 6ffff1f |
| insertion delay from the PLL output | 5.1 ns | 4.919 ns slow, 2.168 ns fast, on sign-off's extraction (eco3 on the flow's: 4.814 ns; ev-r5: 5.195 ns) | own check on ev-r6 eco6 with sf-r4 eco2, 6ffff1f |
| flat timing with extracted parasitics | met | met in every mode and corner on sign-off's extraction: setup +0.083 ns (func, slow), hold +0.030 ns (scan, fast) | own check on ev-r6 eco6 with sf-r4 eco2, 6ffff1f |
| partition port budgets, four placements | the table in doc/integration.rst, every mode | held in every mode and placement, least margin +0.184 ns (bypass, slow, `u_finder0` `scan_in[1]`); `fc_resync` at most 5.212 ns against its 6.3 ns; on eco5 `u_finder0` `event_corrected[1]` was 0.131 ns over | own check on ev-r6 eco6, 6ffff1f |
| PLL keep-out, supply isolation, interface timing | clean in every mode | all pass in func, bypass and scan at both corners (worst hold 0.046 ns, bypass fast) | own check on ev-r6 eco6, 6ffff1f |
| scan shift through every chain | all chains | partition 956 and 955 flops (sf-r3 eco2, 864c88c); top eight chains of 1,631 to 1,633 flops, no bit wrong | make scan-shift-event_builder on ev-r6 eco6 with sf-r4 eco2, 6ffff1f |
| no unknown control output after reset (R5) | none | none in func and bypass | scripts/sim/four_state.sh, 864c88c |
| static IR drop | 1% per level, 2% per rail | see the table below | sign-off ir, sf-r4 eco2 and ev-so10 on ev-r6 eco6 |
| merger queue-full wait | reached by a test or built only where reachable | reached by the merger's testbench (6 cycles in 3 of 6 cases), three mutants fail it | make merger-wait, d28870b |

Static IR drop per rail, from sign-off's analysis with ideal supplies (the partition fed at its
TopMetal1 pins, the top over every TopMetal2 strap, the PLL supply at its pin with the PLL's 4 mA
budget). The top's figures come from run ev-r6, variant eco6 (ev-so10, commit 6ffff1f).

| rail | partition (sf-r4 eco2) | top (ev-so10 on ev-r6 eco6) | summed | limit |
|---|---|---|---|---|
| VDD | 0.059% (0.70 mV) | 0.064% (0.76 mV) | 0.123% | 2% |
| VSS | 0.064% (0.77 mV) | 0.065% (0.78 mV) | 0.129% | 2% |
| VDD_PLL at 4 mA | none (the PLL is at the top) | 0.031% (0.37 mV) | 0.031% | 2% |
| VSS_PLL at 4 mA | none | 0.031% (0.37 mV) | 0.031% | 2% |

`CLUSTERS` is 4, the value of 4 to 6 that comes nearest the planned 15,000 cells per partition
(20,264 at 5 and 25,274 at 6, run sf-s2). With four clusters per chip the two chips of a partition
give at most eight stubs per crossing, so the partition never drops a stub and `STUB_DROP_p`
reads 0.

The top is 51% over its planned 13,000 cells. The stub merger (about 8,600 cells in a Yosys count)
holds the four ranked lists of a crossing in an input register, a three-entry queue and a working
set, because a crossing can now carry more than twelve stubs. The event counters (46 saturating
16-bit counters) and the double-buffered block builder take most of the rest.

## Building

Tools: the `signoff` command (the project's sign-off, required), OpenROAD and OpenROAD-flow-scripts
with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. The kit
is read from `$PDK_ROOT/ihp-sg13g2`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make signoff` | both levels from the RTL to GDS, the whole sign-off run of each, the own checks, the scan shift, four-state, wrap and merger simulations, and the hand-off views, in lanes that run side by side (`scripts/signoff.sh`, about five hours on 15 cores; step logs in `build/signoff/steps`); `make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars, under which an open item fails |
| `make handoff` | every hand-off view of both levels into `build/handoff`: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, the PLL stand-in views and the top's model against flat timing |
| `make merger-wait` | the merger's testbench, which reaches the queue-full wait through the merger's own ports, with three planted mutants (about a minute) |
| `make wrap` | the bench run that deposits the block and crossing counters just short of their wrap, with its planted fault (about 40 minutes, most of it the Verilator build) |
| `make function` | lock, design and bench checks of both levels |
| `make coverage`, `make mutants` | the coverage check of both levels, the mutation check of the top's bench |
| `make four-state`, `make four-state-fault` | the Icarus run from an all-unknown start, and its planted fault |
| `make scan-shift-stub_finder`, `make scan-shift-event_builder`, `make scan-shift-fault` | a pattern shifted through every chain of the routed netlists, and the planted fault |
| `make checks-antenna`, `make checks-antenna-fault` | the stricter form of the kit's antenna deck that `signoff help closing` gives, on each level's final GDS, with the net behind each gate over the bar (not part of `make signoff`; see Status); and its judge on planted reports |
| `make checks`, `make checks-faults` | flat timing, insertion delay, utilization, channels and the PLL checks on the final layouts, and their planted faults |
| `make stub_finder-signed` | the partition from synthesis to its signed-off variant eco2: the flow, sign-off's extraction, a repair round, and a round that mends the pins left over their limits (stages: `stub_finder-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`, `-eco`) |
| `make event_builder-abstract` | the partition's LEF and Liberty views, one corner a session |
| `make event_builder-final` | the top from synthesis to GDS at 8 threads, detailed routing at 12, with fast-corner hold in a step of its own after the tree (stages: `event_builder-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-gds`) |
| `make event_builder-eco` | a post-route repair round of the top on sign-off's parasitics of one mode (`TOP_ECO_MODE`) and corner (`TOP_ECO_CORNER`); a round in bypass or scan repairs hold alone |
| `make event_builder-signed` | `event_builder-final`, then six post-route repair rounds, each on sign-off's extraction of the round before: func at the slow corner with the partition outputs buffered (variant eco), hold in func at the fast corner (eco2), hold in scan at the slow corner (eco3), and three mending rounds in func at the slow corner (eco4 to eco6: sizing, pin swaps and buffers at the ports that meet logic; eco6 also routes the long partition output nets again at twice the spacing), then the extraction of eco6 that the own checks read |
| `make stub_finder-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make stub_finder-check-floorplan-fault`, `make stub_finder-check-logs-fault` | show the floorplan check and the flow log check failing on planted faults |
| `make stub_finder-early`, `make event_builder-early` | `signoff run --early` on each level |

`make ci` runs, in turn, the function checks of both levels, the coverage check of both levels,
the four-state simulation and its fault case, the merger's testbench, the mutation check, the partition's flow through
global placement with its log check (an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply fails it), detailed placement with the floorplan and
scan check, the two fault cases, `signoff run --early` on the placed partition, the top's
synthesis with `signoff run --early` on its netlist, and the antenna judge on its planted reports. It takes about 18 minutes and ends
with one line of the form `ci: N passed, N failed`. `make signoff` ends the same way with
`signoff: N passed, N failed`, and its step logs are in `build/signoff/steps`.

`build/` holds every result and is made anew by these targets.
