Run rel-5: release 1.2
======================

Run rel-5 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 8e5c70b (inside
the project's folder, so that sign-off compared the lock) with ``build/`` empty, on 15 cores. It
rebuilt both levels from the RTL and ended with ``signoff: 25 passed, 0 failed, 1 open`` in 3 h 29
min. Both levels give SIGNOFF PASS under the release bars, with the lock compared and the record
check passed (partition 30 checks, top 31), every own step of ``make signoff`` passes, the
hand-off among them (44 files and their manifest), and the one open step is ``resync-cut``, the
item that ``signoff/pending`` lists. Its layouts are release 1.2.

The run shared the machine with probe rel-3x (below), started 12 minutes after it at the lowest
priority, which is why the top's flow took 7,987 s against rel-4's 7,393.

Steps
-----

The run went from 02:03:36 to 05:33:11 (UTC, 24 December 2026). Its lanes are those of
``scripts/signoff.sh``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stub_finder-signed``
     - PASS
     - 2,478 s
   * - ``signoff-stub_finder`` (release bars)
     - PASS, 30 checks
     - 1,073 s
   * - ``scan-shift-stub_finder``
     - PASS, 956 and 955 flops, 35 spare flops counted apart
     - 41 s
   * - ``checks-antenna-stub_finder``
     - PASS, no item
     - 281 s
   * - ``checks-sram-diodes``
     - PASS, 144 of 144 far-driven SRAM inputs with a diode at the pin
     - 1 s
   * - ``pictures-stub_finder``, ``pictures-fault``
     - PASS, 35 clusters (490 cells) marked; the fault cases fail as they must
     - 4 s and 5 s
   * - ``four-state``, ``four-state-fault``, ``merger-wait``, ``bench-fault``, ``secded``
     - PASS
     - 182 s in all
   * - ``resync-cut``
     - OPEN, listed in ``signoff/pending``
     - 112 s
   * - ``wrap``
     - PASS
     - 4,253 s
   * - ``event_builder-abstract``
     - PASS
     - 36 s
   * - ``event_builder-signed`` (flow and seven repair rounds)
     - PASS
     - 7,987 s
   * - ``checks``, ``checks-faults``
     - PASS
     - 461 s and 232 s
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS, eight chains of 1,631 to 1,633 flops
     - 154 s and 49 s
   * - ``checks-antenna-event_builder``
     - PASS, no item
     - 899 s
   * - ``handoff``
     - PASS, 44 files and their manifest
     - 284 s
   * - ``pictures-event_builder``
     - PASS, 64 clusters (896 cells) marked
     - 5 s
   * - ``signoff-event_builder`` (release bars)
     - PASS, 31 checks
     - 848 s
   * - ``mutant-proofs``, ``mutant-proofs-fault``
     - PASS: partition 11 and top 101 proved; the check fails on a caught mutant and on a proof cut
       short
     - 606 s and 115 s

Repeatability and record
------------------------

rel-4's build folder was not on the machine that ran rel-5, so the layouts were compared through
what the repository holds of them:

- the routed pictures that ``make signoff`` draws from each level's final GDS are byte for byte
  ``pictures/stub_finder_cand4_routed_spares.png`` and
  ``pictures/event_builder_cand4_eco7_routed_spares.png`` (``cmp``), the pictures of cand-4, whose
  layouts rel-4 equalled byte for byte;
- every figure of both sign-off runs equals rel-4's (the ``figures:`` lines of
  ``runs/signoff_stub_finder_rel5.txt`` and ``runs/signoff_event_builder_rel5.txt`` against the
  rel-4 files), and both record checks passed against ``runs/signoff.csv``;
- the mutation draws leave the same mutants in the same verdicts (below).

So that a later run can be compared by content, the MD5 sums of rel-5's final layouts are:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - partition ``eco2/6_final.def``
     - ``afcde444e4089b00af891b7f114778b3``
   * - partition ``eco2/6_final.v``
     - ``32d3ca27aea6ffda88d0c16ab640c013``
   * - top ``eco7/6_final.def``
     - ``64244e91fbc94fd9247cc4d2798a573f``
   * - top ``eco7/6_final.v``
     - ``69f429df4d9a404d19a16043df9b4e12``

``make record`` (``--record``, which sign-off refuses beside ``--release``) then ran on rel-5's
layouts in the same folder, from 05:38 to 06:37: SIGNOFF PASS for the partition (29 checks)
and the top (30 checks), each with ``N/A record`` (14 and 15 figures written, not compared). The
figures written equal those in ``runs/signoff.csv`` (the file is unchanged), so the record check
that rel-5 passed and the recorded figures describe the same layouts::

    SIGNOFF PASS stub_finder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, faults, record

Partition
---------

Sign-off under the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1070 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=3.1149e+05 wire_length_um=1.1009e+06 power_mw=15.973 period_ns=8.317 setup_slack_ns=0.11147 hold_slack_ns=0.10282 timed_endpoints=17864 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.111 ns, hold +0.103 ns, 311,494 um2 of cells with 35 spare clusters (6,414 um2), 15.97
mW. The stricter antenna deck finds no item (``0 items on 0 gates, 0 gates over the bar``), and
each of the 144 SRAM inputs driven from 40 um or more has a diode at its pin. Utilization after
placement is 47.61% of 570,757 um2 (46.49% without the spares), under the 52% budget. Static IR
drop is 0.063% on VDD and 0.080% on VSS (0.97 mV).

Top
---

Sign-off under the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6.1337e+05 wire_length_um=2.1568e+06 power_mw=95.598 period_ns=24.95 setup_slack_ns=0.099065 hold_slack_ns=0.020828 timed_endpoints=56326 exceptions=20 excepted_endpoints=60 max_delays_ns=8
    SIGNOFF PASS event_builder: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.099 ns (func, slow), hold +0.021 ns (scan, fast), 613,369 um2 with 64 spare clusters
(11,728 um2), 2.157 m of wire, 95.60 mW. Static IR drop is 0.083% on VDD, 0.060% on VSS (0.72 mV)
and 0.031% on each PLL rail with its 4 mA budget. The stricter deck finds no item, the partitions
in place included.

The worst hold check of sign-off's report (``timing/scan/fast_1p32V_m40C/hold.rpt``) is a
register-to-register hold in scan at the fast corner, where the core and AXI clocks are both
``scan_clk``::

    Startpoint: u_register_bridge.applied_second[0]$_DFF_PN0_ (clk_scan)
    Endpoint: u_axi_registers.commit_block[17]$_DFFE_PN0P_ (clk_scan)
      1.6023 ^ u_register_bridge.applied_second[0]$_DFF_PN0_/CLK   (core register tree)
      1.7442 ^ .../Q (sg13g2_sdfrbpq_1)
      1.8431 v _30739_/Y (sg13g2_nor2_1)            4 loads, 57.1 fF
      1.9417 ^ _31255_/X (sg13g2_mux2_1)
      1.9420   data arrival time
      1.9799 ^ u_axi_registers.commit_block[17]$_DFFE_PN0P_/CLK   (through clk_scan_axi_delay_0..16 and u_axi_mux)
      0.0500 clock uncertainty, -0.0077 reconvergence pessimism, -0.1010 library hold time
      0.0208   slack (MET)

The records of cand-3 and rel-4 named the removal check of ``rst_n`` into
``u_clock_reset.u_lock_sync.stage1`` as the worst; that check is the first path of the same
report, at +0.070 ns, and the worst is the path above (see the correction in those records).

The own checks pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions on sign-off's extraction of both levels
     - setup +0.099 ns (func, slow); hold +0.021 ns (scan, fast), +0.048 ns in func and bypass
       (fast)
   * - partition budgets, four placements
     - no port over budget; least margin +0.195 ns (func, slow, ``u_finder2`` ``event_late[2]``,
       time left outside less budget)
   * - insertion delay
     - 4.785 ns slow, 2.182 ns fast, against 5.1 ns
   * - partition utilization after placement
     - 47.61% of 570,757 um2
   * - channels
     - 39.92 um, at most 40
   * - PLL keep-out, supplies, interface timing
     - pass in six sessions
   * - spare cells
     - 35 clusters (6,414 um2) in the partition, farthest register 87.5 um from one; 64 (11,728
       um2) in the top, farthest 75.4 um
   * - planted faults (``checks-faults``, ``scan-shift-fault``)
     - each fails its check

Mutation draws
--------------

The draws and verdicts are rel-4's (``mutants.csv`` of each level's sign-off run):

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - rel-5
     - left, and how it is settled
   * - ``stub_finder``, all modules
     - 26 of 30
     - 28 of 30; 27 proved equivalent by sign-off and redrawn
     - 10, caught by ``make secded`` (run in this release run); 11, proved equivalent by ``make
       mutant-proofs`` in this run
   * - ``stub_finder``, control
     - 14 of 20
     - 20 of 20; 94 set aside by sign-off's rule and redrawn
     - none
   * - ``event_builder``, all modules
     - 26 of 30
     - 30 of 30; 15 and 22 proved equivalent by sign-off and redrawn
     - none
   * - ``event_builder``, control
     - 14 of 20
     - 19 of 20; 107 proved equivalent by sign-off and redrawn
     - 101, proved equivalent by ``make mutant-proofs`` in this run

Probe rel-3x: release 1.1's top, rebuilt to trace the two margins that fell
---------------------------------------------------------------------------

Top hold (+0.021 ns against release 1.1's +0.032) and the least partition budget margin (+0.195
ns against +0.435) fell. To trace both to their paths, release 1.1 was built again beside rel-5:
a fresh clone of tag ``v1.1`` (657d667) with ``build/`` empty, ``make stub_finder-signed
event_builder-abstract event_builder-signed`` at the lowest priority, sign-off's extraction of the
partition (``signoff run signoff/stub_finder.toml --only parasitics``), and release 1.1's own
``make checks-flat-timing``. Its flat timing gives release 1.1's sign-off figures, setup +0.069 ns
(func, slow) and hold +0.032 ns (fast), and ``scripts/budget_margins.py`` on its sessions gives the
least margin +0.435 ns (func, slow, ``u_finder0`` ``event_corrected[0]``), as release 1.1 recorded.
Its top, drawn from the GDS of ``eco7`` by release 1.1's ``scripts/layout_picture.py`` at 1600
pixels, is byte for byte ``pictures/event_builder_rel3_routed.png``, release 1.1's picture
(``cmp``), so the probe traced release 1.1's layout itself:

.. image:: pictures/event_builder_rel3_routed.png

The same paths were then reported on both layouts by ``scripts/trace_path.tcl`` (``make
trace-path``, commit c4eceb9, added after rel-5's commit; on both builds its script was run from
that commit against the build folders, and it fails when no path matches, as a run on a register
name that does not exist showed).

Top hold. The worst hold path of rel-5 (above) has +0.067 ns on release 1.1's layout:

.. list-table::
   :header-rows: 1

   * - part of the path (scan, fast)
     - release 1.1 (rel-3x)
     - rel-5
     - change in slack
   * - launch clock at ``applied_second[0]/CLK``
     - 1.633
     - 1.602
     - -0.031
   * - clock to Q
     - 0.137
     - 0.142
     - +0.005
   * - ``_30739_`` (nor2_1) to ``_31255_`` (mux2_1) and the D pin
     - 0.253 (the nor2 drives 6 loads, 86 fF)
     - 0.198 (4 loads, 57 fF)
     - -0.055
   * - capture clock at ``commit_block[17]/CLK``
     - 2.014
     - 1.980
     - +0.034
   * - uncertainty, pessimism, hold time (added to the capture clock)
     - -0.058
     - -0.059
     - +0.001
   * - slack
     - +0.067
     - +0.021
     - -0.046

The data path is 55 ps faster because the nor2 ``_30739_`` drives a lighter net. On release 1.1's
layout its net reaches five mux2 select pins and the buffer ``place8251``; on rel-5's, two mux2
select pins (``_31255_`` among them), a nand2 and the buffer ``place8210``, which now drives the other
three of those selects (``_30742_``, ``_31253_``, ``_31257_``) among its eight loads: the
placement's repair split the net differently on a placement that differs from release 1.1's
(spare clusters, new partition view). The path runs from the core register tree to the AXI
register tree, which in func are different clocks: there the worst hold into
``commit_block[17]`` is +0.267 ns (from itself, ``clk_axi``, fast corner). Only scan, where both
trees are ``scan_clk``, brings the path near zero, at the fast corner, a mode and corner that no
post-route round repairs (the rounds repair hold in func at the fast corner and in scan at the
slow one). On
release 1.1's layout the worst hold, +0.032 ns at the fast corner in all three modes, was
``u_stub_merger.work_sign[19]``, with ``u_axi_registers.commit_block[43]`` beside it in scan (+0.03
ns in the flat check's listing).

Least partition budget margin. ``u_finder2`` ``event_late[2]`` in func at the slow corner, through
the partition's output pin to ``u_event_counters.chip_step[150]``:

.. list-table::
   :header-rows: 1

   * - part of the path (func, slow)
     - release 1.1 (rel-3x)
     - rel-5
   * - launch clock at ``u_finder2/g_chip[1].u_decoder.event_late/CLK``
     - 4.215
     - 4.068
   * - register to the partition's output pin
     - Q 0.868 (128 fF), ``output2061`` (buf_1) 0.588
     - Q 0.351, ``hold5802`` (dlygate4sd3_1, 3 loads, 164 fF) 1.338, ``hold5694``
       (dlygate4sd3_1) 1.048, ``place3803`` (buf_8) 0.234
   * - arrival at the pin, from the mean clock arrival (``boundary.tsv``)
     - 1.522
     - 2.872
   * - time left outside, less the 5.0 ns budget
     - +1.545
     - +0.195

The margin fell by the two delay cells that release 1.2 puts ahead of the partition's outputs so
that its results hold 0.6 ns past the mean clock arrival (plan and integration notes, Partition
budgets). The first of them drives 164 fF at a 1.04 ns slew and takes 1.34 ns. It is the price of
moving the top's hold repair into the partition; the budget still holds with +0.195 ns, and a
buffer ahead of the delay cells would take most of the first cell's load. That is left for a later
layout.

The budget-margin table of the integration notes is now written by ``make
checks-budget-margins`` (``scripts/budget_margins.py``, commit 9b24162, after rel-5's commit; its
fault case fails it on six planted faults in ``make ci``). Run on rel-5's six flat timing sessions,
it gives the table that rel-4's records give, figure for figure.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-3)
     - release 1.2 (rel-5)
   * - partition setup, hold (ns)
     - +0.085, +0.081
     - +0.111, +0.103
   * - partition cells (um2), power (mW)
     - 298,860, 15.73
     - 311,494 with 490 spare cells, 15.97
   * - top setup, hold (ns)
     - +0.069, +0.032
     - +0.099, +0.021
   * - top cells (um2), wire (m), power (mW)
     - 604,257, 2.100, 94.64
     - 613,369 with 896 spare cells, 2.157, 95.60
   * - insertion delay, slow (ns)
     - 4.931
     - 4.785
   * - least partition budget margin (ns)
     - +0.435
     - +0.195
   * - stricter antenna deck
     - no gate over the bar
     - no item at either level
   * - far-driven SRAM inputs with a diode
     - 122 of 142
     - 144 of 144
   * - spare clusters, partition and top
     - none
     - 35 and 64
   * - mutants left that no test catches or proof settles
     - nine (seven in the partition, two in the top)
     - none
   * - sign-off checks, partition and top
     - 30 and 31
     - 30 and 31

Not done, and weaknesses
------------------------

- Top hold is 11 ps below release 1.1's, on a scan-only path from the core to the AXI register
  tree at the fast corner (traced above). No post-route round repairs scan at the fast corner.
- The least partition budget margin fell from +0.435 to +0.195 ns, on the delay cells of the hold
  share (traced above); the first delay cell of ``event_late[2]`` drives 164 fF.
- The 0.6 ns hold share of the partition's results comes from one probe's measurement (record
  cand-2).
- The slew buffers on the partition's clock leaves are placed on the straight line from driver to
  register, kept 8 um clear of the SRAMs, and are not checked against the real route.
- The mending round has no wire estimate, and the scaled RC of the partition's rounds reads short
  nets high.
- The tree step's long gated-clock wires remain at the top.
- Some FLW message numbers are shared between the two levels' scripts.
- ``resync-cut`` fails on the frozen RTL and waits for a functional ECO (``signoff/pending``).
- ``--record`` is refused beside ``--release``, so the record is a second run on the same layouts.
- The hand-off runs in full only in ``make signoff``; ``make ci`` checks its constraint files alone.
- rel-5's layouts were compared with rel-4's through pictures and figures, not DEF against DEF,
  since rel-4's build folder was gone.
