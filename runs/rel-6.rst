Run rel-6: both levels on the mended RTL
========================================

Run rel-6 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3aae2b6, the first
commit of the mended RTL, with ``build/`` empty, on 15 cores, started at 18:03 (UTC, 24 December
2026). The bench of that commit still held the check of the AXI readies written for the RTL before
the change, which allows two core cycles from the fall of ``rst_n`` where the mended slave takes two
``clk_axi`` edges. Every step that runs the bench (the partition's bench, coverage, mutants, gate
and power runs, ``bench-fault``, ``wrap``) therefore failed on that check alone, and the bench was
corrected in the commits after it. The run was stopped at 20:36 during the top's first repair
round, once the partition's own miss (below) had called for a new partition variant.

Partition
---------

The partition's flow passed (5,251 s). Its sign-off failed on one item besides the bench's steps:

::

   FAIL  slack  62 of 63 items passed
   output_setup/func/slow_1p08V_125C: -0.1054 ns (at least 0),
     g_chip[1].u_ring.event_corrected[0]$_DFF_PN0_/Q to event_corrected[2]

The path is the register, the two delay cells of the 0.6 ns hold share and the output buffer. The
register's output net carried 152 fF, and the register (``sg13g2_sdfrbpq_1``) took 0.961 ns to
drive it. On the variant of the first round the same net carried 115 fF and the path met with
+0.109 ns on that round's extraction. The second round, which mends and times the nets it changes
without wires, had upsized the neighbouring register ``event_corrected[1]`` (``sdfrbpq_2``), whose
scan input hangs on this net, and its detailed route lengthened the net.

.. list-table::
   :header-rows: 1

   * - variant, extraction
     - load on the output net
     - register delay
     - slack to ``event_corrected[2]``
   * - eco, its own
     - 115 fF
     - 0.800 ns
     - +0.109 ns
   * - eco2, sign-off's
     - 152 fF
     - 0.961 ns
     - -0.128 ns (ideal clocks), -0.105 ns at sign-off

The fix is a third post-route round (eco3), a mending round like the second on sign-off's
extraction of eco2 (``flow/stub_finder.mk``). It saw the path at -0.113 ns and upsized the
register to ``sg13g2_sdfrbpq_2``, and its view ended at +0.105 ns. Every reader of the signed
partition takes eco3. The round ran on rel-6's partition in a checkout of commit 2d05834, and the
partition's sign-off followed there with ``--record``:

::

   SIGNOFF PASS stub_finder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.1011e+05 wire_length_um=1.1119e+06 power_mw=15.696
     setup_slack_ns=0.10696 hold_slack_ns=0.09523

The bench's cases for the four mended faults ride on the runs ``resync_cut``, ``config``,
``reset_core``, ``reset_axi`` and ``bypass`` (commit 785e1e1). With that bench, each of the five runs
fails on the RTL of release 1.2 (seed 1), and all twelve runs pass on the mended RTL. On the RTL of
release 1.2, a close read begun before ``fc_resync`` ran on under the restarted word phase.

The summary lines are in ``runs/signoff_stub_finder_rel6.txt``. On eco3 the scan shift passes (956
and 955 flops), each of the 143 SRAM inputs driven from 40 um or more has its diode, and the
stricter antenna deck finds no item. Its mutation draws leave partition 10, which ``make secded``
catches, and partition 11, which ``make mutant-proofs`` proves equivalent once its proof file names
the cell by the new netlist's number (``$5046``, the same ``$or`` into ``packed_key[91]`` that was
``$5028``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-5, eco2)
     - mended RTL (rel-6, eco3)
   * - setup, hold
     - +0.111 ns, +0.103 ns
     - +0.107 ns, +0.095 ns
   * - cell area
     - 311,494 um2
     - 310,112 um2
   * - power on the workload
     - 15.97 mW
     - 15.70 mW
   * - synthesized cells
     - 16,608
     - 16,938

Top
---

The top's flow on rel-6's partition views (eco2) placed, built its trees and routed with no overflow
and no violation in an hour (19:32 to 20:31). With the views of eco3, which differ from eco2's by at
most a picosecond in the Liberty and not at all in the LEF, the same flow placed differently, its
fast-corner hold repair found 1,138 endpoints in place of 421 and added 1,921 delay cells in place
of 1,180, and global routing ended with 3,226 overflows and 3.28 m of wire against 2.73 m. The top
is therefore laid out on eco2's views and takes eco3 for its GDS, sign-off and checks
(``flow/event_builder.mk``). Its LEF is the same file for both variants.

The top's first repair round (func, slow) on the routed base started from -0.91 ns on sign-off's
extraction. Setup repair reached -0.495 ns by its 135th iteration, at the enable of the clock gate
``u_stub_merger.g_queue[2].u_data_gate`` with 168 endpoints failing, gained nothing in the 180
iterations after, and then stopped on a fault of incremental global routing:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (194, 16) usage=65535 limit=3400

The usage of 65,535 is an edge count that has wrapped below zero. A probe capped the round's setup
repair at 150 iterations, beyond the point where it had stopped gaining: the round then finished at
-0.495 ns with hold at +0.086 ns, and the later rounds ran on from it. The cap is not committed.

The later rounds did not close it. The second (func, fast) and third (scan, slow) rounds repair hold
only, and the first mending round (eco4) began at -0.67 ns on sign-off's extraction of eco3 and
ended at -0.477 ns in its own view. The second mending round (eco5) began at -1.11 ns on
sign-off's extraction of eco4 and its view ended at -0.605 ns, and the run was stopped there. The worst path on that extraction, read with the flow's
constraints of eco3, ends at the enable of a clone of the clock gate ``u_stub_merger.g_queue[0].u_data_gate``:

::

   u_stub_merger.count_valid[0]$_DFF_PN0_/CLK   clock network delay 4.496
   _17829_/Y (sg13g2_nor4_2)    0.155 pF  slew 2.035  delay 1.647
   ... 18 more cells ...
   u_stub_merger.g_queue[0].u_data_gate.u_cell_clone1/GATE   arrival 11.834
   capture clock network delay 2.875, required 11.160           slack -0.675

Two things make it: the clock gate stands 1.62 ns up the tree from the launching register, as the
merger's gates are placed on purpose, and a four-input NOR drives 155 fF with a 2.0 ns edge, which
only a full repair round with buffering can mend. The next run needs the first round to buffer that
net before its setup repair stalls, and the incremental routing fault to be kept out of the round.
Until then the top is not signed off on the mended RTL, and ``signoff/pending`` says so. Run rel-7
(:doc:`rel-7`) continues from this routed base and signs the top off.

Pictures
--------

``make pictures-stub_finder`` drew the signed partition (eco3) from its GDS with its 35 spare
clusters marked, ``pictures/stub_finder_rel6_eco3_routed_spares.png``, and ``make
pictures-event_builder PICTURES_TOP=.../eco4`` the top after its first mending round, not signed
off, with its 64 clusters, ``pictures/event_builder_rel6_eco4_routed_spares.png``.

