Top on the 52% outline
======================

Run ev-r5 builds the top from synthesis on the 3,320 um by 1,571.10 um die with the partition of
run sf-r4 (:doc:`sf-r4-outline`), its views written one corner a session from variant ``eco2``, in
``build/event_builder`` (variant ``base``). Its configuration carries every setting, so
``make event_builder-final TOP_EAST_BLOCKAGE=`` repeats it (8 threads, detailed routing at
12; the east-end blockage of ev-c is the default since 8197a22). Run ev-try tried the clock and hold changes
first on the old die with sf-r3's views (variant ``try``).

Clock tree
----------

The flow now times the slow corner alone. In a two-corner session the axi clock took the slow
corner's latency up to the divider at the fast corner too, and the divider tap that ev-r3 chose
in such a session put the axi registers 0.84 ns after the core registers at sign-off, where the
session had seen them level. In one corner the tap search sees what sign-off sees. The tree is
balanced on the partition's own mean register latency, 1.861 ns at the slow corner, which
``make event_builder-abstract`` reads from the routed partition, in place of the view's
``min_clock_tree_path``. The eleven ``clk_ref`` registers get a delay chain to the core
registers' mean arrival in bypass, and the axi multiplexer's scan input one to the core registers
in scan::

    [INFO FLW-0939] 11 clk_ref registers 4.96 ns after 20 delay stages, target 5.04 ns (slow)
    [INFO FLW-0940] axi scan input 3.44 ns after the core's after 14 delay stages, target 3.43 ns (slow)
    [INFO FLW-0937] partition pins 2.15/2.13/2.13/2.16 ns, partition registers 1.86 ns after their pin, core registers 4.33 ns after 16 delay stages, axi registers 4.29 ns with the divider on net11101 (slow)

The merger's cloned clock gates share their test-enable nets, which are now repaired after the
clones exist, with the case on ``scan_en`` and ``test_mode`` lifted for that step. The serializer's
33 output registers are placed beside their pins on the east edge.

Hold at the fast corner
-----------------------

Hold at the fast corner is repaired after the tree in a session of its own
(``hold_fast.tcl``). It needs about a thousand delay cells, most of them on the merger's gated
branches, whose skew at the fast corner is larger than at the slow one. The strip is over 90%
full around the block builder, so their legalization moved neighbours far and added wire.

.. list-table::
   :header-rows: 1

   * - run, hold step
     - delay cells
     - wire length after the step (HPWL, um)
     - global route overflow
   * - ev-try, margin 0.1 ns
     - 1,815
     - 2,291,248
     - 3,841
   * - ev-try, margin 0.03 ns
     - 1,007
     - about 2,120,000
     - 1,192
   * - ev-try, margin 0.03 ns, then detailed placement optimization
     - 1,007
     - 1,866,120
     - 0
   * - ev-r5, two hold passes, the second after optimization
     - 1,438
     - 2,176,361
     - 1,534
   * - ev-r5, one pass after optimization, then optimization again
     - 1,438
     - 1,989,254
     - 456

Legalization at the default reach failed on 24 registers in ev-r5, so the step legalizes with the
reach of the tree's step (1,000 sites, 200 rows). Optimization after it took the placement-stage
estimate of fast hold to -0.40 ns, and one more pass restored it to -0.04 ns, which is left to the
repair after routing.

Global routing
--------------

The placer keeps the floorplan's layer adjustments. Global routing then holds back 0.10 of Metal3
and 0.05 of the layers above (``global_route_pre.tcl``), where 0.25 and 0.15 overflowed by 456
and 0.15 and 0.10 still by 17, all in the block builder's corner of the strip. With 0.10 and 0.05
it finished without overflow at 31.6% usage. The repair after global routing failed to legalize
one resized clock buffer and then one register at the placer's default reach, so for the next
attempt the clock tree's cells were kept out of that repair and its legalization was given the
tree step's reach. Both went again with the repair itself (below).

Repair at global route left setup at -0.840 ns on 74 endpoints, all in the merger: a path from
``u_stub_merger.head`` to ``u_stub_merger.lane_data`` through an ``sg13g2_nor4_2`` that drives
157 fF at 2.07 ns of slew, launched 0.4 ns after its capture clock::

    final |      18 |     549 |      149 |      0 |   153 |    +0.1% |   -0.840 |      -77.4 |      -39.6 |     74 | u_stub_merger.lane_data\[68\]$_DFF_PN0_/D

That state was not routed, because the repair's legalization had moved cells up to 1,050 um
(13% of wire length) and the incremental global route after it ran for over 20 minutes. The
configuration now routes straight after global routing (``SKIP_INCREMENTAL_REPAIR``), leaving
repair to the post-route stage, and skips the flow's antenna repair (``SKIP_ANTENNA_REPAIR``),
whose diodes found no free site near the merger within the placer's reach.

Detailed routing
----------------

Detailed routing at 8 threads went from 23,525 violations after its first pass to 10,117, 9,539,
2,416, 1,211, 907, 858, 819 and 770 after the following eight iterations, about seven minutes
each, all in the block builder's corner of the strip, and was stopped there at the end of a
session. Run again from the same global route at 12 threads (``TOP_ROUTE_CORES``), it followed
the same counts to the violation, then 419, 237, 122, 57, 52, 51, 50, 38, 31, 27, 24, 20 and 12,
and reached no violation after 45 iterations and 2 h 20 min (about 3.4 cores busy on average):
2,435,905 um of wire and 243,349 vias, Metal3 the most used (1,009,545 um), TopMetal1 almost
unused (2,829 um).

The flow's antenna repair after routing then found 82 antenna violations, could legalize only
101 of its 136 diodes (35 failed at a reach of 500 sites and 100 rows, DPL-0036), and ended the
step with an error before it wrote the routed database. The configuration now skips that repair
as well (``SKIP_ANTENNA_REPAIR_POST_DRT``), and the routing was run a third time from the same
global route. It repeated the counts exactly and wrote the routed database after 2 h 41 min
(slower, as other runs shared the machine), with no violation in the router's report. The router's
own antenna check (``drt_antennas.log``) lists nets that break the rule, many of them the merger's
gated clock nets and the block builder's slot clocks.

Routed result
-------------

The flow's final report of variant ``base`` (``make event_builder-final``'s last stage, the flow's
own extraction, func at the slow corner)::

    tns max -1801.21
    wns max -21.55
    setup violation count 205
    hold violation count 1
    max slew violation count 122
    max cap violation count 24
    max fanout violation count 1

The worst paths start in the block builder's stream logic: single-drive cells (``sg13g2_inv_1``,
``sg13g2_nor2_1``) each drive 0.19 to 0.28 pF of wire at 1.3 to 2.8 ns of slew, so that a chain of
ten gates takes 27 ns. These nets were never buffered for their routed length: the repair after
global routing is skipped (``SKIP_INCREMENTAL_REPAIR``) and no post-route repair round was run on
this database. The global-route estimate of the same database read -7.63 ns (:doc:`ev-c-east-density`),
and the detours of the full east end lengthened the routed nets further. The database is the first
routed top on the 52% outline; it is not a candidate for sign-off, and the next run starts from
ev-c's placement.

Sign-off's layout and timing checks (ev-so3)
--------------------------------------------

``signoff run`` with every layout and timing check and the logic checks of structure and
crossings (no DRC, LVS, function or equivalence checks), -j 12, into
``build/signoff/event_builder_r5``; summary lines in ``runs/signoff_event_builder_r5.txt``.

- Pass: placement, macros, grid, routing, power, IR drop, corners, parasitics, sdc, constrained,
  exceptions, structure, and the reset crossing ``rst_n`` that chain 0 of ev-r3 broke.
- Slack: setup -24.9 ns (func, slow; 228 endpoints, 2,136 ns in all), -10.3 ns typical, -2.50 ns
  fast, -8.27 ns in bypass at the slow corner, all on the block builder's stream paths; hold
  -0.030 ns at the fast corner (23 endpoints, merger scan inputs), -0.027 ns slow (one), -0.281 ns
  in scan (100 endpoints, counter reads into ``u_axi_registers.axi_rdata``), ``pll_lock`` output
  hold -0.007 ns in bypass at the fast corner; removal -0.250 ns in scan on ``axi_aresetn``.
- Clocks: port skew in func 0.504 ns against 0.5 ns (one register, ``u_register_bridge.resync``
  at 3.663 ns against a mean of 4.166 ns), in scan 1.578 ns against 1.2 ns (one register, the axi
  divider at 2.737 ns against 4.315 ns); bypass passes (ev-r3: 4.08 ns); clock-pin slew 160.8 ps on
  three merger registers at the typical corner (limit 150 ps). Latency 4.857 ns.
- Electrical: 156 pins over slew at the slow corner (worst 6.56 ns), 40 over capacitance (worst
  554 fF on placement buffers).
- Antenna: 82 nets, worst ratio 340 on Metal3 against 200.
- Power 95.3 mW on the workload: 67.6 mW in macros (each partition with the 15.69 mW of its own
  run), clock 14.4 mW, sequential 11.0 mW, leakage 4.8 mW. IR drop: VDD 0.071%, VSS 0.045%, VDD_PLL
  and VSS_PLL 0.031% each at the PLL's 4 mA.

Own checks on the routed top, with the final partition sf-r4 eco2 (``make checks``):

- Flat timing, six sessions: setup -21.675 ns in func at the slow corner, -5.042 ns in bypass,
  -3.897 ns in func at the fast corner, scan passes; hold -0.064 to -0.074 ns in func and bypass,
  -0.436 ns slow and -0.105 ns fast in scan. The partitions' budgets hold in all four placements
  in every session, with ``fc_resync`` at most 4.93 ns after the mean clock against its 6.3 ns,
  but for six ports of ``u_finder3`` in func at the slow corner.
- Insertion delay from the PLL output: 5.195 ns at the slow corner (limit 5.1 ns) on the
  merger's gated branches, 2.461 ns fast.
- Channels 39.92 um and margins pass; PLL keep-out, supply isolation and interface timing pass in
  all six sessions (worst hold 0.009 ns, bypass fast).
- Scan shift (``make scan-shift-event_builder``): a pattern through each of the eight chains of
  the routed netlist, 1,631 to 1,633 flops, no bit wrong.

Clock balance, placement estimates
----------------------------------

Without a routed top, the clock structure was read on the database after the tree and the
fast-corner hold step, with placement parasitics, one mode and corner a session, at the slow
corner. The last sign-off of ev-r3 is given for comparison.

.. list-table::
   :header-rows: 1

   * - mode
     - registers
     - ev-r5 estimate (ns)
     - ev-r3 sign-off (ns)
   * - bypass
     - clk_ref registers against the core's mean
     - 4.95 against 5.41
     - at the root against 4.47 (port skew 4.08)
   * - bypass
     - hold at ``pll_lock``
     - -0.01
     - -3.39
   * - scan
     - axi registers against the core's mean
     - 4.73 against 4.87
     - 1.29 against 3.78 (port skew 2.49)
   * - func
     - axi registers against the core's mean
     - 4.02 against 4.69
     - 4.70 against 3.86

The fast hold step's placement optimization moved registers after the tree was balanced, which
took the core's mean from 4.33 ns to 4.69 ns, and the core registers spread from 2.69 to 5.58 ns
over the gated branches.

Strip density
-------------

Cell area over the strip's rows (the strip is 238 um high below the partitions), in 200 um bins
from the west edge, read from the databases of ev-r5 by an OpenROAD session::

    stage      0    200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400 2600 2800 3000 3200
    3_place    6%   46%  71%  74%  68%  73%  71%  68%  48%  42%  57%  71%  83%  80%  81%  75%  40%
    4_1_cts    6%   58%  80%  81%  74%  79%  80%  78%  53%  47%  64%  81%  94%  95%  94%  94%  44%
    4_cts      6%   65%  83%  83%  74%  81%  87%  84%  54%  48%  68%  88%  95%  95%  96%  96%  44%

The east end is full from placement on: the block builder (about 98,000 um2 of cells, its two
768-bit buffers and their multiplexers) sits in x 2,400 to 3,200 um beside the serializer's pins,
with a share of the merger, and the tree and its timing repair add 12 to 15 points there, while
x 1,600 to 2,000 um stays near 50%. The hold cells of the fast step are spread along the strip
(about 3,000 um2 in x 2,400 to 2,800 um) and are not the main load there. The placer's density
target (0.66) bounds the average, not this corner. Run ev-c (:doc:`ev-c-east-density`) spread it with a
partial blockage over the east end during global placement.

Not done
--------

- No post-route repair round on ev-r5, and no whole sign-off run (DRC, LVS, function and
  equivalence checks were left out of ev-so3).
- ev-r5 is not a candidate for sign-off: its east end was too full for the unbuffered nets to be
  repaired in place. The next top run starts from ev-c's placement (:doc:`ev-c-east-density`),
  keeps the repair that follows global routing if its legalization now stays local, then routes
  and runs ``make event_builder-signed``.
