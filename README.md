# Strip-cluster event builder

The event builder is the strip-cluster event builder of a tracker concentrator ASIC in IHP SG13G2.
It receives the cluster frames of eight front-end strip chips on 16-bit links, stores each chip's
clusters in an SRAM ring by bunch crossing, pairs inner with outer clusters into stubs as each
crossing closes, ranks them by bend and streams one 768-bit block per eight crossings to the
serializer. It runs at 120.24 MHz from a PLL that triples the 40.08 MHz reference, and holds an
AXI4-Lite register file with event counters. The top level `event_builder` contains four hardened
`stub_finder` partitions (two chips each, four two-port 256x32 SRAMs each) and the PLL macro
`clock_pll`.

<img src="runs/pictures/stub_finder_r1_routed.png" width="240" alt="stub_finder routed, run sf-r1">

The picture shows one `stub_finder` after routing (run sf-r1): the four SRAMs in yellow, bands A
and B with the decoders and rings below SRAM A1 and below SRAM B1, and band C with the correlator
and sorter at the bottom.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The RTL, the reference model and the testbench are complete and
pass. The partition places on the planned 790 x 1300 um outline with setup met at the slow corner,
and routes with no router violation, but misses setup by 1.59 ns after extraction (run sf-r1). The
top places on the planned 3320 x 1590 um outline with the partition's abstract and is not routed.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per frame | 3.0 | 3 | bench run workload, f0a8477 |
| latency, pins to block header | 90 cycles | 89 | bench run workload, f0a8477 |
| bench runs (RTL) | all pass | 10 of 10 at both levels | signoff --only lock,design,bench, f0a8477 |
| partition cells, first synthesis | 15,000 planned | 15,235 without buffers (16,612 with) at CLUSTERS = 4 | sf-s2, e386f26 |
| top cells, first synthesis | 13,000 planned | 19,594 without buffers (21,368 with), partitions and PLL excluded | ev-p4, f0a8477 |
| partition utilization | 52% | 50.1% after detailed placement | sf-p9, 029e1fb |
| partition setup at placement, slow corner | WNS at least -0.42 ns | WNS 0, worst slack +0.57 ns, TNS 0 | sf-p9, 029e1fb |
| partition setup after routing, extracted, slow corner | met | -1.59 ns, TNS -25.48 ns, 103 endpoints | sf-r1, 754f51f |
| partition hold after routing, fast corner | met | -0.03 ns, 24 endpoints | sf-r1, 754f51f |
| partition routing violations (detailed router) | 0 | 0, global route without overflow | sf-r1, 754f51f |
| top setup at placement, slow corner | met | WNS 0, worst slack +0.39 ns, TNS 0, on the planned 3320 x 1590 um die | ev-p4, f0a8477 |
| channels between partitions | 40 um at most | 39.92 um | ev-p4, f0a8477 |
| insertion delay from the PLL output | 5.1 ns | not measured (no routed tree) | |
| static IR drop | 1% per level, 2% per rail | not measured | |
| PLL keep-out, supply isolation, interface timing | clean in every mode | keep-out and PLL supply in the floorplan scripts; not yet checked by sign-off | |
| flat timing with extracted parasitics | met | not run | |
| mutants, top bench | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | runs/mutants.rst, f0a8477 |
| sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and --early | |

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
| `make function` | lock, design and bench checks of both levels |
| `make mutants` | the mutation check of the top's bench |
| `make stub_finder-place` | the partition through detailed placement (other stages: `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make stub_finder-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make stub_finder-check-floorplan-fault`, `make stub_finder-check-logs-fault` | show the floorplan check and the flow log check failing on planted faults |
| `make event_builder-synth`, `-floorplan`, `-place` | the top's stages |
| `make stub_finder-early`, `make event_builder-early` | `signoff run --early` on each level |

`make ci` runs, in turn, the function checks of both levels, the mutation check, the partition's
flow through global placement with its log check (an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply fails it), detailed placement with the
floorplan and scan check, the two fault cases, `signoff run --early` on the placed partition, and
the top's synthesis with `signoff run --early` on its netlist. It takes about 14 minutes and ends
with one line of the form `ci: N passed, N failed`.

`build/` holds every result and is made anew by these targets.
