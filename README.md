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
from the database after global routing. The released top of release 1.3 (runs rel-7 and rel-8, variant eco10) is [runs/pictures/event_builder_rel7_eco10_routed_spares.png](runs/pictures/event_builder_rel7_eco10_routed_spares.png), and the released top of release 1.2 (run rel-5, variant eco7) [runs/pictures/event_builder_cand4_eco7_routed_spares.png](runs/pictures/event_builder_cand4_eco7_routed_spares.png), both drawn by `make pictures` (`scripts/spare_picture.sh`) from its GDS with the spare clusters marked; the other routed layouts are in [runs/pictures/](runs/pictures).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Release 1.3

Release 1.3 (tag `v1.3`, on the commit that records run rel-8 in `runs/`) is the layouts of run
rel-8: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 9f256cd with
`build/` empty, which rebuilt both levels from the mended RTL (below) in 4 h 21 min on 15 cores
and ended with `signoff: 25 passed, 0 failed` (record [runs/rel-8.rst](runs/rel-8.rst)). Both
levels give SIGNOFF PASS under sign-off's release bars with the lock compared and the record check
passed (partition 30 checks, top 31), every own check that `make signoff` runs passes, the hand-off
among them (44 files and their manifest), and `signoff/pending` is empty. Its final DEFs and
netlists equal those of runs rel-6 (partition, eco3) and rel-7 (top, eco10) byte for byte, and
every sign-off figure equals theirs, so the rows of those runs below describe release 1.3.

## Mended RTL

The RTL since commit 3aae2b6 differs from that of release 1.2 in four points:

- A resynchronization ends the ring's close read in progress (`cluster_ring`), so a crossing that
  has not closed is neither read nor counted, and no read-back word is counted twice.
- `COMMIT_p` follows the last commit written. Each write advances a tag that returns with
  `cfg_applied`, so the pulse of a commit that a later write replaced changes neither field.
- A write takes place at the `clk_axi` edge of its later AW or W handshake, and the committed
  values, the commit and clear requests and the tags are cleared only while both resets are low,
  so an AXI reset after the handshake does not remove a commit or a counter clear.
- The AXI slave sees the core reset only through two `clk_axi` registers, and the core registers
  that it samples take the core reset as data, so its readies and registers change only at
  `clk_axi` edges whatever `rst_n` does.

The bench's cases for these ride on the runs `resync_cut`, `config`, `reset_core`, `reset_axi` and
`bypass` (doc/plan.rst, Verification), since sign-off takes twelve runs at most.

Its layouts were first signed off with `--record`, and are release 1.3:

- the partition in run rel-6 ([runs/rel-6.rst](runs/rel-6.rst)): SIGNOFF PASS with 29 checks, setup
  +0.107 ns, hold +0.095 ns, 15.70 mW, on variant eco3, its third post-route round;
- the top in run rel-7 ([runs/rel-7.rst](runs/rel-7.rst)), on the routed base of rel-6: SIGNOFF
  PASS with 30 checks, setup +0.103 ns, hold +0.039 ns, 95.64 mW, on variant eco10, its tenth
  repair round. Against release 1.2, its first round puts a buffer beside every gate whose output
  edge is over 0.8 ns on a failing path, and three rounds follow the last one of release 1.2's
  table (a hold round at the fast corner, a mending round at the slow corner and a hold round in
  scan at the fast corner). `make checks`, the scan shift, the stricter antenna deck and the
  hand-off pass on it.

Known issues of the mended RTL and its layouts:

- A core-domain register that the AXI slave samples can still go metastable at the core clock edge
  where an asynchronous assertion of `rst_n` lands; the slave takes it through its `clk_axi`
  registers, and the clear no longer reaches the AXI domain between edges. `counter_select`, from
  the AXI domain to the core, is still cleared asynchronously by the AXI reset; it feeds only the
  counters' read value.
- The top is laid out on the abstract views of the partition's eco2 and takes eco3 for its GDS,
  sign-off and checks. The two LEFs are the same file and the Liberty figures differ by at most a
  picosecond, but on eco3's views the top's placement came out differently and global routing
  overflowed (3,226, run rel-6).
- The least partition budget margin is +0.081 ns (`u_finder2` `event_tag[1]`, func, slow), against
  +0.195 ns in release 1.2. `make trace-path` shows the loss inside the partition: its register
  `g_chip[1].u_decoder.event_tag` (`sg13g2_sdfrbpq_1`) drives 127 fF to the first delay cell of the
  0.6 ns hold share and takes 0.87 ns (run rel-7). The budget holds.
- Some core resets of the bench runs `reset_core` and `bypass` hold `rst_n` low for two or three
  core cycles, fewer than the four that *Event builder interface* (Top ports) now asks for.

## Release 1.2

Release 1.2 (tag `v1.2`, on the commit that records run rel-5 in `runs/`) is the layouts of run
rel-5: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 8e5c70b with
`build/` empty, which rebuilt both levels from the RTL in 3 h 29 min on 15 cores and ended with
`signoff: 25 passed, 0 failed, 1 open` (record [runs/rel-5-release.rst](runs/rel-5-release.rst)).
Both levels give SIGNOFF PASS under sign-off's release bars with the lock compared and the record
check passed (partition 30 checks, top 31), every own check that `make signoff` runs passes, the
hand-off among them (44 files and their manifest), and `signoff/pending` held the one open step,
`resync-cut`, a fault of the RTL of that release (mended since, under Mended RTL). `make record` (`--record`,
which sign-off refuses beside `--release`) on the same layouts afterwards wrote figures equal to
those in `runs/signoff.csv`, which is unchanged. The RTL is unchanged from release 1.0.

rel-5's layouts are those of run rel-4 (record [runs/rel-4.rst](runs/rel-4.rst)), which failed only
in its hand-off step (the partition's hand-off constraints lacked `stub_finder_loads.sdc`, fixed in
9e3afe1, with `make handoff-sources` in `make ci` since): its routed pictures equal rel-4's byte for
byte and every sign-off figure is rel-4's. The MD5 sums of the final DEFs and netlists are in the
record, so that a later run can be compared by content.

Since release 1.1 the block can be mended after tape-out and its tests answer every mutant:

- spare cell clusters at both levels, placed after global placement on a grid that puts a cluster
  within 100 um of every register (35 in the partition, 64 in the top, about 2% of the cell area;
  plan, Spare cells), with `make checks-spares`;
- a load on each partition output taken from release 1.1's routed top, with the output buffer
  sized for it (`constraints/stub_finder_loads.sdc`, integration notes, Output loads), so that the
  top buffers a partition output only where its net carries more than that load;
- a diode on the net at every far-driven SRAM input after each post-route round of the partition,
  with `make checks-sram-diodes` (144 of 144, against 122 of 142 in release 1.1);
- bench cases, a testbench of the ring's SEC-DED code and formal proofs that answer every survivor
  of release 1.1's mutation draws. In rel-5's draws the bench leaves three: the partition's 10,
  which `make secded` catches, and the partition's 11 and the top's 101, which `make mutant-proofs`
  proves equivalent ([runs/mutants.rst](runs/mutants.rst)).

Run cand-1, the first release run of these changes, failed ([runs/cand-1.rst](runs/cand-1.rst)):
the top's global routing overflowed with the new partition view, and the partition's hold fell to
+0.037 ns. The causes were traced and fixed over runs cand-2 to cand-4
([runs/cand-2.rst](runs/cand-2.rst), [runs/cand-3.rst](runs/cand-3.rst)):

- The overflow came from delay cells beside the PLL, where the top's fast-corner hold repair served
  the merger's input registers behind the clock gate `u_stub_merger.u_input_gate`, which the tree
  step hangs up to 2.16 mm from its driver. The partition's results and scan outputs now hold 0.6
  ns past the mean clock arrival (`constraints/stub_finder_budgets.tcl`, integration notes,
  Partition budgets), so the partition puts those delay cells in its own outline. The top then
  routed globally without overflow (cand-2: 832 delay cells against 1,699, 2.70 m).
- Outputs that drive up to 0.5 pF in the top, more than a delay cell may drive, get their delay
  cells ahead of the output buffer (`flow/stub_finder/output_hold.tcl`).
- The post-route rounds read their constraints and parasitics again after sign-off's extraction
  (`flow/common/eco_start.tcl`), so the input delays' reference register is chosen with wires, as
  sign-off chooses it; the partition's hold paths from inputs had been 44 ps better in the rounds'
  view than at sign-off.
- The partition's rounds time the nets that their repair changes with the wire capacitance scaled
  by 1.33 (`flow/stub_finder/eco_rc.tcl`), since the global-route estimate read nets over 50 fF at
  0.75 of sign-off's extraction, and a path repaired to +0.12 ns in a round's view read -0.28 ns at
  sign-off (cand-2). Their hold margin is 0.10 ns.
- A partition register whose clock pin has too much slew gets a buffer halfway between its leaf
  net's driver and the register, or one on each side where the halfway point lies on an SRAM
  (`flow/stub_finder/eco.tcl`); cand-3 failed sign-off on one clock pin at 153.8 ps.
- `make signoff` draws both levels' routed pictures with the spare clusters marked, and the
  picture's planted faults.
- A post-route round that changes no cell ends normally (`flow/common/eco_route.tcl`); the top's
  sixth round of cand-4 had stopped there.

| figure | release 1.1 (rel-3) | release 1.2 (rel-5) |
|---|---|---|
| partition setup, hold | +0.085 ns, +0.081 ns | +0.111 ns, +0.103 ns |
| partition cells, power | 298,860 um2, 15.73 mW | 311,494 um2 with 490 spare cells, 15.97 mW |
| top setup, hold | +0.069 ns, +0.032 ns | +0.099 ns, +0.021 ns |
| top cells, wire, power | 604,257 um2, 2.100 m, 94.64 mW | 613,369 um2 with 896 spare cells, 2.157 m, 95.60 mW |
| insertion delay, slow | 4.931 ns | 4.785 ns |
| least partition budget margin | +0.435 ns | +0.195 ns |
| stricter antenna deck | no gate over the bar | no item at either level |
| far-driven SRAM inputs with a diode | 122 of 142 | 144 of 144 |
| spare clusters, partition and top | none | 35 and 64 |

Two margins fell, and both were traced to their paths on release 1.1's top built again beside
rel-5 (probe rel-3x, [runs/rel-5-release.rst](runs/rel-5-release.rst)):

- Top hold is 11 ps below release 1.1's. The worst check is a hold in scan at the fast corner from
  `u_register_bridge.applied_second[0]` on the core register tree to
  `u_axi_registers.commit_block[17]` on the AXI tree, clocks that only scan makes one. It has
  +0.067 ns on release 1.1's layout and +0.021 ns on rel-5's, 55 ps of it in the data path, whose
  nor2 drives four loads in place of six since the placement's repair split its net differently.
  No post-route round of release 1.2 repaired scan at the fast corner; the mended RTL's table has
  one (eco10). (The records of cand-3 and rel-4 had named
  a removal check of `rst_n` as the worst; it is +0.070 ns, and they now say so.)
- The least partition budget margin, on `u_finder2` `event_late[2]` (func, slow), fell because the
  output now passes two delay cells of the 0.6 ns hold share, the first of which drives 164 fF and
  takes 1.34 ns; the budget holds with +0.195 ns.

The routed partition with its 35 spare clusters marked is
[runs/pictures/stub_finder_cand4_routed_spares.png](runs/pictures/stub_finder_cand4_routed_spares.png)
and the routed top with its 64
[runs/pictures/event_builder_cand4_eco7_routed_spares.png](runs/pictures/event_builder_cand4_eco7_routed_spares.png);
`make pictures` drew the same files in rel-5.

## Release 1.1

Release 1.1 (tag `v1.1`, on commit 657d667, which adds the record to 9d2941a) is the layouts of run
rel-3: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 9d2941a with
`build/` empty, which rebuilt both levels from the RTL in 2 h 56 min on 15 cores and ended with
`signoff: 17 passed, 0 failed` (record [runs/rel-3-release.rst](runs/rel-3-release.rst)). Both
levels give SIGNOFF PASS under sign-off's release bars, every own check that `make signoff` runs
passes, and `signoff/pending` is empty. The RTL is unchanged from release 1.0.

What changed is the antenna rule. Release 1.0 passed sign-off's antenna check but not the stricter
deck of `signoff help closing`, on three tie-held inputs of `u_finder0` and one SRAM input net in
the partition. In 1.1:

- The partition places an antenna diode beside the first gate of each neighbour link input, which
  the top may hold with a far tie cell, and beside each SRAM input whose driver lies 40 um or more
  away (205 diodes).
- The partition's LEF that the top reads and both hand-off LEFs carry each signal pin's antenna
  values, written from the routed database (see the integration notes). The top's antenna repair
  and sign-off's antenna check now judge the nets into the partitions.
- `make signoff` runs the stricter deck at both levels. It finds no gate over its bar in the
  partition (worst 200.6, under the 220 that may stand) and no item at all in the top.
- A seventh repair round of the top (`eco7`) mends the nets that only scan times and the register
  clock pins whose slew the six rounds left over sign-off's limit.
- The top's six earlier repair rounds are one table in `flow/event_builder.mk`.

| figure | release 1.0 (rel-1) | release 1.1 (rel-3) |
|---|---|---|
| partition setup, hold | +0.122 ns, +0.080 ns | +0.085 ns, +0.081 ns |
| partition cells, power | 297,540 um2, 15.69 mW | 298,860 um2, 15.73 mW |
| top setup, hold | +0.083 ns, +0.030 ns | +0.069 ns, +0.032 ns |
| top cells, wire, power | 622,350 um2, 2.208 m, 94.70 mW | 604,257 um2, 2.100 m, 94.64 mW |
| insertion delay, slow | 4.919 ns | 4.931 ns |
| least partition budget margin | +0.184 ns | +0.435 ns |
| stricter antenna deck | four nets over the bar | no gate over the bar |

Setup margin is 37 ps below release 1.0's in the partition and 14 ps below in the top. The worst
paths of both levels carry no diode (probe path-1). The partition's cells moved to make room for the
diodes and its routes and post-route repair followed, and the top was laid out anew because its
abstract and antenna repair changed. Three weaknesses are left. On the partition, 20 of the 142
far-driven SRAM inputs lost their diode when the post-route hold repair split their nets, so the
deck passes them on this layout but the rule is not held by construction. The net lookup of `make
checks-antenna` names the SRAM pin nearest a gate, which was wrong once. `--record` cannot be
combined with `--release`, so the recorded figures come from a run outside the release run (fix-1,
with the same layout).

The routed top of rel-3 is [runs/pictures/event_builder_rel3_routed.png](runs/pictures/event_builder_rel3_routed.png)
and the routed partition, the same layout as rel-2's,
[runs/pictures/stub_finder_rel2_routed.png](runs/pictures/stub_finder_rel2_routed.png). Run rel-2,
the release candidate that failed the top's sign-off before the seventh round, is recorded in
[runs/rel-2-antenna.rst](runs/rel-2-antenna.rst).

## Release 1.0

Release 1.0 (tag `v1.0`, on commit 97ced20, which adds the record to 372cffb) is the layouts of run
rel-1: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 372cffb with
`build/` empty, which rebuilt both levels from the RTL in 4 h 59 min on 15 cores and ended with
`signoff: 15 passed, 0 failed` (record [runs/rel-1-release.rst](runs/rel-1-release.rst)). Both
levels give SIGNOFF PASS under sign-off's release bars, and every own check that `make signoff` runs
passes. One rule is not met in full: the stricter antenna deck, which stands in where sign-off's
antenna check does not reach, finds four nets over its bar (last item). The design is not signed off
on the antenna rule, and `signoff/pending` listed it at that tag.

- Partition `stub_finder`: SIGNOFF PASS, 30 checks, on its 52% outline, with setup +0.122 ns and
  hold +0.080 ns, DRC and LVS clean, 15.69 mW. Its DEF and netlist equal those of run sf-r4,
  variant eco2, byte for byte.
- Top `event_builder`: SIGNOFF PASS, 31 checks, on its 52% outline, with setup +0.083 ns and hold
  +0.030 ns in every mode and corner, DRC and LVS clean, 94.7 mW. The strip is levelled by a
  partial blockage over its east end during placement, the merger's clock gates are moved up the
  core tree, and repair and antenna repair after global routing are on. Six post-route repair
  rounds follow routing: func slow, func fast hold, scan slow hold, and three mending rounds in
  func slow that size up the last capacitance pins, close setup by sizing and pin swaps, buffer
  the ports that meet logic and route the long partition output nets again at twice the spacing.
  The first three rounds gave layouts equal to run ev-r6's byte for byte. The last three differ
  from ev-r6's in net names and one more port buffer, and give the same timing figures.
- Own checks: flat timing on sign-off's extraction of both levels meets setup and hold in every
  mode and corner with sign-off's figures. It holds the partition budgets in all four placements
  (least margin +0.184 ns). Insertion delay is 4.919 ns against 5.1 ns. Utilization, channels,
  the PLL keep-out, supply isolation and interface timing pass, and so do their planted faults. A
  pattern shifts through both partition chains and all eight top chains with no bit wrong. The
  four-state, wrap and merger simulations pass. `make handoff` builds 43 files.
- Open, antenna: sign-off's antenna check reads the kit's deck. That deck counts a driver that
  only a higher metal joins as protection, and it skips the nets into the partitions, whose
  abstract has no antenna values. The stricter deck of `signoff help closing` (`make
  checks-antenna`, added after the release run started and not part of `make signoff` at v1.0)
  fails on these nets:
  - three inputs of `u_finder0` that a tie cell holds: `west_in_address[15]` at 357.7,
    `[1]` at 255.3 and `[13]` at 236.2, against the rule's 200, with 220 allowed;
  - one SRAM input net inside `stub_finder`, at 273.9.

  The flow places a diode beside every other partition input, but leaves out the tie-held ones.
  Given the partition's gate areas, OpenROAD's own antenna check finds these inputs of
  `u_finder0` and `west_in_address[14]`. The record gives the causes, that probe, a post-route
  trial that did not converge, and where the fix belongs: antenna values in the partition's
  abstract and diodes for the tie-held inputs before global routing.

## RTL freeze

The RTL was frozen at commit f0a8477 and changed once since, at commit 3aae2b6, to mend four faults
that failing bench runs showed (under Mended RTL). A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

## Outline

Both levels are built on the outline that 52% partition utilization gives, and the limits hold it
as a goal on the die area.

| outline | width (um) | height (um) | area (um2) | goal (um2) |
|---|---|---|---|---|
| partition `stub_finder` | 790.00 | 1,281.10 | 1,012,069 | 1,012,100 |
| die `event_builder` | 3,320.00 | 1,571.10 (40.52 + 1,281.10 + 249.48) | 5,216,052 | 5,216,100 |

Partition utilization is measured after placement, as its budget is defined, and reads 46.43%
(265,004 um2 of the 570,757 um2 left by the SRAMs and their halos, run sf-r4). The outline was
derived from the previous final partition's 296,068 um2 of cells. The final layout of
the mended RTL holds 310,112 um2, or 54.33% (run rel-6; release 1.2: 311,494 um2, 54.58%; release
1.1: 298,864 um2, 52.36%), because the
tree, the repairs, the antenna diodes, the delay cells of the hold share, the spare clusters and two
rounds of post-route repair add their cells.

## Targets and results

Rows that name run rel-6, rel-7 or rel-8, or commit 2d05834, 7b8861e or 9f256cd, are of the mended
RTL: release 1.3 (rel-8) rebuilt the layouts of rel-6 and rel-7 byte for byte. Rows that name rel-5
are of release 1.2, whose RTL is the one before the mend; they stand where the mended RTL's layouts
were not measured again (named in each row).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, cycles per frame | 3.0 | 3 | bench run workload, f0a8477 |
| latency, pins to block header | 90 cycles | 89 | bench run workload, f0a8477 |
| bench runs (RTL) | all pass | 12 of 12 at both levels on the mended RTL | sign-off of the partition in rel-6 and `make ci`, 2d05834 |
| coverage, lines and branches | 90% | 100% and 100% at both levels, one exclusion | build/verif cov_top_new and cov_finder_new, 864c88c |
| mutants, both levels (draws on the mended RTL) | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 30 of 30 and 18 of 20; partition 10 is caught by `make secded`, partition 11 and top 100 are proved equivalent by `make mutant-proofs`, top 93 (the scan-mode branch of `core_ready_axi`) survived that draw and is caught since by a core reset alone in the bench run `bypass` (its scan phase) | partition sign-off in rel-6 and `make ci`, 2d05834 |
| count of a crossing cut by `fc_resync` | none of its words counted | none, at every word from word 1 of frame t+14 to word 0 of frame t+16 (release 1.2's RTL counted up to 4 words per chip) | bench run resync_cut, 2d05834 |
| partition cells, first synthesis | 15,000 planned | 15,235 without buffers at CLUSTERS = 4 (16,608 in sign-off's count of the final synthesis) | sf-s2, e386f26 |
| top cells, first synthesis | 13,000 planned | 19,594 without buffers, partitions and PLL excluded | ev-p4, f0a8477 |
| partition outline (die area) | at most 1,012,100 um2 | 1,012,069 um2 (790 x 1,281.10 um), goal passes | sign-off goals in rel-6, 2d05834 |
| partition utilization, after placement | 52% | 47.79% (272,786 um2 of 570,757 um2, 46.67% without the 35 spare clusters); 54.33% on the final layout (310,112 um2), not judged (release 1.2: 47.61%) | own check in rel-7 on rel-6's partition, 7b8861e |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks (release 1.3), setup +0.107 ns, hold +0.095 ns, DRC and LVS clean, variant eco3 (release 1.2: +0.111 ns, +0.103 ns) | rel-8, 9f256cd |
| partition power | none | 15.70 mW on the workload (release 1.2: 15.97 mW) | rel-6, 2d05834 |
| top power | none | 95.64 mW on the workload, the partitions at their own 15.70 mW each; the PLL counts only what its Liberty states (release 1.2: 95.60 mW) | rel-7, 7b8861e |
| partition scan shift | both chains | 956 and 955 flops, no bit wrong | make scan-shift-stub_finder on rel-6's eco3, 2d05834 |
| crossing number and COMMIT_p wrap | checked on both sides | both wraps pass, the planted fault fails, on the mended RTL | make wrap in rel-8, 9f256cd (314 s); at 8d399fe |
| top outline (die area) | at most 5,216,100 um2 | 5,216,052 um2 (3,320 x 1,571.10 um), goal passes | sign-off goals in rel-7, 7b8861e |
| top setup, slow corner | met | +0.103 ns in func on the mended RTL (release 1.2: +0.099 ns; rel-3: +0.069 ns; rel-1: +0.083 ns) | rel-7, 7b8861e |
| top hold, removal and recovery | met | met in every mode and corner, worst +0.039 ns (output hold of `pll_lock` from `u_pll_control.u_lock_sync.sync_out`, bypass, fast; between registers +0.052 ns, func and scan, fast; release 1.2: +0.021 ns) | rel-7, 7b8861e |
| top routing violations | 0 | 0 (router and sign-off's routing check), DRC and LVS clean, sign-off's antenna check passes with the partitions' inputs judged | rel-7, 7b8861e |
| antenna, stricter deck of `signoff help closing` | ratio at most 200 (220 may stand) | PASS at both levels: the partition with no item (rel-6, eco3), the top with 28 items on 7 gates, none over the bar, 7 of rule Ant.b at most 220 (release 1.2: no item at either level) | make checks-antenna in rel-6, 2d05834 and rel-7, 7b8861e |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks (release 1.3), variant eco10, setup +0.103 ns, hold +0.039 ns | rel-8, 9f256cd |
| channels between partitions | 40 um at most | 39.92 um | own check in rel-7, 7b8861e |
| insertion delay from the PLL output | 5.1 ns | 4.806 ns slow, 2.147 ns fast, on sign-off's extraction, spare flops left out (release 1.2: 4.785 ns; rel-3: 4.931 ns; ev-r5: 5.195 ns) | own check in rel-7, 7b8861e |
| flat timing with extracted parasitics | met | met in every mode and corner on sign-off's extraction: setup +0.103 ns (func, slow), hold +0.029 ns (scan, fast) | own check in rel-7, 7b8861e |
| partition port budgets, four placements | the table in doc/integration.rst, every mode | held in every mode and placement, least margin +0.081 ns (func, slow, `u_finder2` `event_tag[1]`; release 1.2: +0.195 ns) | own check in rel-7, 7b8861e |
| PLL keep-out, supply isolation, interface timing | clean in every mode | all pass in func, bypass and scan at both corners (worst hold 0.055 ns, func and scan fast) | own check in rel-7, 7b8861e |
| scan shift through every chain | all chains | partition 956 and 955 flops (rel-6, eco3); top eight chains of 1,635 to 1,643 flops, no bit wrong | make scan-shift-stub_finder in rel-6, 2d05834, and scan-shift-event_builder in rel-7, 7b8861e |
| no unknown control output after reset (R5) | none | none in func and bypass | make four-state in `make ci`, 2d05834 |
| static IR drop | 1% per level, 2% per rail | see the table below | sign-off ir in rel-6, 2d05834, and rel-7, 7b8861e |
| spare cells within 100 um of every register | both levels | partition 35 clusters (6,414 um2), farthest register 87.8 um from one; top 64 clusters (11,728 um2), farthest 76.8 um | own check in rel-7, 7b8861e |
| diode at every far-driven SRAM input | all | 143 of 143 on the mended RTL (release 1.2: 144 of 144; release 1.1: 122 of 142) | make checks-sram-diodes in rel-6, 2d05834 |
| hand-off views | every view of both levels | 44 files and their manifest, from the top's eco10 and the partition's eco3 | make handoff in rel-7, 7b8861e |
| merger queue-full wait | reached by a test or built only where reachable | reached by the merger's testbench (6 cycles in 3 of 6 cases), three mutants fail it | make merger-wait, d28870b |

Static IR drop per rail, from sign-off's analysis with ideal supplies (the partition fed at its
TopMetal1 pins, the top over every TopMetal2 strap, the PLL supply at its pin with the PLL's 4 mA
budget), on the mended RTL: the partition of run rel-6 (commit 2d05834) and the top of run rel-7
(commit 7b8861e). Release 1.2's (rel-5) summed to 0.146% on VDD and 0.140% on VSS.

| rail | partition (rel-6) | top (rel-7) | summed | limit |
|---|---|---|---|---|
| VDD | 0.091% (1.09 mV) | 0.101% (1.22 mV) | 0.192% | 2% |
| VSS | 0.089% (1.07 mV) | 0.047% (0.56 mV) | 0.136% | 2% |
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
| `make signoff` | both levels from the RTL to GDS, the whole sign-off run of each, the own checks, the scan shift, four-state, wrap and merger simulations, and the hand-off views, in lanes that run side by side (`scripts/signoff.sh`, about four and a half hours on 15 cores; step logs in `build/signoff/steps`); `make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars, under which an open item fails |
| `make record` | sign-off of both levels with `--record` on the layouts in `build/`, one after the other, which writes their figures to `runs/signoff.csv` (`--record` cannot be combined with `--release`) |
| `make handoff` | every hand-off view of both levels into `build/handoff`: GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, the PLL stand-in views and the top's model against flat timing |
| `make handoff-sources`, `make handoff-sources-fault` | every file that a level's hand-off constraints source from their folder is in the list that the hand-off copies (`scripts/check_handoff_sources.py`, also run by `make handoff`), and the check failing on the partition's list without its output loads; no layout needed |
| `make merger-wait` | the merger's testbench, which reaches the queue-full wait through the merger's own ports, with three planted mutants (about a minute) |
| `make bench-fault` | the top's bench on copies of `finder_control`, `cluster_ring` and `correlator` with five planted faults, each of which must fail its run (about two minutes) |
| `make secded` | the ring's SEC-DED encoder and decoder with no error, every single error and double errors, and a decoder copy with mutant 10 of the partition's draw, on which it must fail |
| `make mutant-proofs`, `make mutant-proofs-fault` | a formal equivalence proof for each mutant in `scripts/formal/proofs` against the mutants folder of a sign-off run (part of `make signoff`), and the check failing on a caught mutant and on a proof cut short |
| `make wrap` | the bench run that deposits the block and crossing counters just short of their wrap, with its planted fault (about 5 minutes, most of it the Verilator build) |
| `make function` | lock, design and bench checks of both levels |
| `make coverage`, `make mutants` | the coverage check of both levels, the mutation check of the top's bench |
| `make four-state`, `make four-state-fault` | the Icarus run from an all-unknown start, and its planted fault |
| `make scan-shift-stub_finder`, `make scan-shift-event_builder`, `make scan-shift-fault` | a pattern shifted through every chain of the routed netlists, and the planted fault |
| `make checks-antenna`, `make checks-antenna-fault`, `make checks-antenna-lef-fault` | the stricter form of the kit's antenna deck that `signoff help closing` gives, on each level's final GDS, with the net behind each gate over the bar (part of `make signoff`); its judge on planted reports; and the LEF antenna values' own failures on a small planted block |
| `make checks`, `make checks-faults` | flat timing, the least margin to each partition port budget, insertion delay, utilization, channels, the PLL and spare cell checks on the final layouts, and their planted faults |
| `make checks-budget-margins`, `make checks-budget-margins-fault` | (part of `make checks`) the least margin to the partition port budgets for each mode, corner and placement, read from the flat timing sessions' `boundary.tsv` and written as the table of the integration notes to `build/checks/budget_margins.rst` (`scripts/budget_margins.py`); it fails on a missing session, an unparsed line, a port over budget or a row whose result disagrees with its figures, and the fault target shows each of six planted faults failing it |
| `make trace-path` | one path of the flat top (both levels' netlists on sign-off's extraction, loaded as flat timing loads them) with its clock paths expanded, into `build/checks/trace/NAME_MODE_CORNER.rpt`: `TRACE_MODE`, `TRACE_CORNER`, `TRACE_NAME` and `TRACE_ARGS`, the arguments of `report_checks` (`-path_delay min -to PIN`; use `-to` or `-through`: a report `-from rst_n` in scan at the fast corner had not ended after 30 minutes); it fails when no path matches |
| `make checks-sram-diodes`, `make checks-sram-diodes-fault` | a diode on the net at every far-driven SRAM input of the signed partition (part of `make signoff`), and the check failing on a removed diode |
| `make pictures`, `make pictures-fault` | (part of `make signoff`) each level's routed layout from the final GDS of the sign-off variant, 1600 pixels wide, with a cyan marker over every spare cluster of its final database, into `build/pictures` (`PICTURES_FINDER` and `PICTURES_TOP` name other results folders); it fails when a database or GDS is missing or a database has no spare cell, and the fault target shows it refusing a partition without spares, without its GDS and under the wrong level |
| `make partition-loads` | the load of each partition output over the four placements of a routed top, written to `constraints/stub_finder_loads.sdc` |
| `make stub_finder-signed` | the partition from synthesis to its signed-off variant eco3: the flow, sign-off's extraction, a repair round, and two rounds that mend the pins left over their limits, each on sign-off's extraction of the round before (stages: `stub_finder-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`, `-eco`) |
| `make event_builder-abstract` | the partition's LEF and Liberty views, one corner a session, with each LEF pin's antenna values written from the partition's database and read back |
| `make event_builder-final` | the top from synthesis to GDS at 8 threads, detailed routing at 12, with fast-corner hold in a step of its own after the tree (stages: `event_builder-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-gds`) |
| `make event_builder-eco` | a post-route repair round of the top on sign-off's parasitics of one mode (`TOP_ECO_MODE`) and corner (`TOP_ECO_CORNER`); a round in bypass or scan repairs hold alone |
| `make event_builder-signed` | `event_builder-final`, then ten post-route repair rounds from one table of rounds, each on sign-off's extraction of the round before: func at the slow corner with the partition outputs buffered where their nets load them with more than the partition's view assumes and a buffer beside every gate whose output edge is over 0.8 ns on a failing path (variant eco), hold in func at the fast corner (eco2), hold in scan at the slow corner (eco3), three mending rounds in func at the slow corner (eco4 to eco6: sizing, pin swaps and buffers at the ports that meet logic; eco6 also routes the long nets of those buffers again at twice the spacing), and a last mending round (eco7) that also mends nets that only scan times and register clock pins over 0.17 ns of slew, hold in func at the fast corner (eco8), a mending round in func at the slow corner (eco9) and hold in scan at the fast corner (eco10), then the extraction of eco10 that the own checks read; each round is a target of its own (`event_builder-signed-eco4`) |
| `make stub_finder-check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make stub_finder-check-floorplan-fault`, `make stub_finder-check-logs-fault` | show the floorplan check and the flow log check failing on planted faults |
| `make stub_finder-early`, `make event_builder-early` | `signoff run --early` on each level |

`make ci` runs, in turn, the function checks of both levels, the coverage check of both levels,
the four-state simulation and its fault case, the merger's testbench, the bench's planted faults,
the ring code's testbench, the mutation check, the partition's flow through
global placement with its log check (an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply fails it), detailed placement with the floorplan and
scan check, the two fault cases, `signoff run --early` on the placed partition, the top's
synthesis with `signoff run --early` on its netlist, the antenna judge on its planted reports,
the LEF antenna values on a planted block, the hand-off constraints' sourced files with their
planted fault, and the budget-margin table on planted files. It takes about 25 minutes and ends
with one line of the form `ci: N passed, N failed`, or `ci: N passed, N failed, N open` when a step
that `signoff/pending` lists under its own name fails as expected. Such a step
counts as failed if it passes. `make signoff` ends the same way with `signoff: N passed, N failed`,
and its step logs are in `build/signoff/steps`.

`build/` holds every result and is made anew by these targets.
