Run rel-4: the release run of 1.2's layouts, failed in the hand-off step
========================================================================

Run rel-4 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 231eed6 (inside
the project's folder, so that sign-off compared the lock) with ``build/`` empty, on 15 cores. It
rebuilt both levels from the RTL, with the spare cell clusters, the partition's output loads, the
SRAM input diodes after each post-route round and the fixes of runs cand-2 to cand-4, and ended with
``signoff: 24 passed, 1 failed, 1 open`` in 3 h 16 min. Both levels give SIGNOFF PASS under the
release bars, with the lock compared. The failed step is ``handoff``: the partition's hand-off
constraints lacked ``stub_finder_loads.sdc``, which ``stub_finder_ports.sdc`` sources, and the
hand-off's own reading of them stopped. Commit 9e3afe1 copies the file; ``make handoff`` on rel-4's
layouts with that commit then passed (44 files and their manifest, 4 min 15 s). Since then ``make
handoff-sources`` (part of ``make ci`` and of the hand-off's constraint step) checks without a
layout that every file the constraints source from their folder is copied, and its fault case
shows it failing on the partition's list without ``stub_finder_loads.sdc``. The open step is
``resync-cut``, the test of a close cut by a resynchronization that fails on the frozen RTL and is
listed in ``signoff/pending``. Because one step failed, rel-4 is not a release; a release run of
9e3afe1 is expected to give these layouts again (see Repeatability).

Steps
-----

The run went from 18:47:13 to 22:03:17 (UTC, 23 December 2026). Its lanes are those of
``scripts/signoff.sh``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stub_finder-signed``
     - PASS
     - 2,339 s
   * - ``signoff-stub_finder`` (release bars)
     - PASS, 30 checks
     - 1,131 s
   * - ``scan-shift-stub_finder``
     - PASS, 956 and 955 flops, 35 spare flops counted apart
     - 43 s
   * - ``checks-antenna-stub_finder``
     - PASS, no item
     - 292 s
   * - ``checks-sram-diodes``
     - PASS, 144 of 144 far-driven SRAM inputs with a diode at the pin
     - 1 s
   * - ``pictures-stub_finder``, ``pictures-fault``
     - PASS, 35 clusters (490 cells) marked; the fault cases fail as they must
     - 4 s and 7 s
   * - ``four-state``, ``four-state-fault``, ``merger-wait``, ``bench-fault``, ``secded``
     - PASS
     - 209 s in all
   * - ``resync-cut``
     - OPEN, listed in ``signoff/pending``
     - 146 s
   * - ``wrap``
     - PASS
     - 4,258 s
   * - ``event_builder-abstract``
     - PASS
     - 38 s
   * - ``event_builder-signed`` (flow and seven repair rounds)
     - PASS
     - 7,393 s
   * - ``checks``, ``checks-faults``
     - PASS
     - 467 s and 241 s
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS, eight chains of 1,631 to 1,633 flops
     - 149 s and 43 s
   * - ``checks-antenna-event_builder``
     - PASS, no item
     - 858 s
   * - ``handoff``
     - FAIL: ``couldn't read file .../handoff/stub_finder/sdc/stub_finder_loads.sdc``
     - 230 s
   * - ``pictures-event_builder``
     - PASS, 64 clusters (896 cells) marked
     - 6 s
   * - ``signoff-event_builder`` (release bars)
     - PASS, 31 checks
     - 861 s
   * - ``mutant-proofs``, ``mutant-proofs-fault``
     - PASS: partition 11 and top 101 proved; the check fails on a caught mutant and on a proof cut
       short
     - 450 s and 117 s

Repeatability
-------------

The layouts compared equal those that runs cand-3 and cand-4 built from the same inputs:
the partition's ``eco2`` and the top's ``base``, ``eco6`` and ``eco7`` have the same
``6_final.def`` and ``6_final.v`` byte for byte (``cmp``), and the partition's routed picture is
the same file as ``pictures/stub_finder_cand4_routed_spares.png``, and the top's as
``pictures/event_builder_cand4_eco7_routed_spares.png``. The partition's rounds of cand-4
ran on cand-3's base, and the top's sixth and seventh rounds of cand-4 ran by hand after b49de2d;
this run made them in one pass from the RTL, so the figures that cand-4 wrote into
``runs/signoff.csv`` are this layout's, and both record checks passed against them. The summary
lines of both sign-off runs are in ``runs/signoff_stub_finder_rel4.txt`` and
``runs/signoff_event_builder_rel4.txt``.

Partition
---------

Sign-off under the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=3.1149e+05 wire_length_um=1.1009e+06 power_mw=15.973 period_ns=8.317 setup_slack_ns=0.11147 hold_slack_ns=0.10282 timed_endpoints=17864 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path runs from ``u_control.phase[1]`` to a ``slot_count`` register of the ring and
the worst hold check is an SRAM's ``B_ADDR[0]`` from ``read_address[0]``, as recorded for cand-4,
whose layout this is. The stricter antenna deck finds no item (``0 items on 0 gates, 0 gates over the bar``), and
each of the 144 SRAM inputs driven from 40 um or more has a diode at its pin. The partition holds 35
spare clusters (6,414 um2). Its utilization after placement is 47.61% of 570,757 um2 (46.49%
without the spares), under the 52% budget; the final database holds 311,494 um2 (54.58%, not
judged). Static IR drop is 0.063% on VDD (0.75 mV) and 0.080% on VSS (0.97 mV).

Top
---

Sign-off under the release bars::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6.1337e+05 wire_length_um=2.1568e+06 power_mw=95.598 period_ns=24.95 setup_slack_ns=0.099065 hold_slack_ns=0.020828 timed_endpoints=56326 exceptions=20 excepted_endpoints=60 max_delays_ns=8
    SIGNOFF PASS event_builder: 31 passed; not applicable: frozen, rebuilt, faults

The worst hold check (+0.021 ns) is a removal check in scan at the fast corner, from ``rst_n``
through its input buffer to ``u_clock_reset.u_lock_sync.stage1``, against an input delay whose
reference register sits on a gated leaf of ``u_block_builder`` 1.755 ns down the tree (record
cand-3). (Correction, run rel-5: this removal check is the first path of sign-off's hold report, at
+0.070 ns, not the worst. The worst, +0.021 ns, is a hold check in scan at the fast corner from
``u_register_bridge.applied_second[0]`` to ``u_axi_registers.commit_block[17]``, traced in
`rel-5-release.rst <rel-5-release.rst>`_.) The stricter deck finds nothing, the partitions in place included::

    antenna (stricter deck) on event_builder: 0 items on 0 gates, 0 gates over the bar, 0 of rule Ant.b at most 220

Static IR drop is 0.083% on VDD (0.99 mV), 0.060% on VSS (0.72 mV) and 0.031% on each PLL rail
(0.37 mV) with its 4 mA budget.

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
     - 4.785 ns slow, 2.182 ns fast, against 5.1 ns (204 spare flop clock pins tied and left out)
   * - partition utilization after placement
     - 47.61% of 570,757 um2
   * - channels
     - 39.92 um, at most 40
   * - PLL keep-out, supplies, interface timing
     - pass in six sessions, worst hold 0.052 ns (func and scan, fast)
   * - spare cells
     - 35 clusters (6,414 um2) in the partition, 64 (11,728 um2) in the top
   * - planted faults (``checks-faults``, ``scan-shift-fault``)
     - each fails its check

The least margin to the partition budgets was read from each session's ``boundary.tsv`` (budget
less arrival from the mean clock for inputs, time left outside less budget for outputs, rows with a
budget only). The table under Partition budgets in *Event builder integration notes* gives these margins
for every mode, corner and placement.

The routed top with its spare clusters marked (``make pictures-event_builder``, drawn from the GDS
of ``eco7``) is the same file as the picture of cand-4's eco7, whose layout it equals:

.. image:: pictures/event_builder_cand4_eco7_routed_spares.png

Mutation draws
--------------

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - rel-4
     - left
   * - ``stub_finder``, all modules
     - 26 of 30
     - 28 of 30, one more proved equivalent by sign-off and redrawn
     - 10 (caught by ``make secded``), 11 (proved by ``make mutant-proofs``)
   * - ``stub_finder``, control
     - 14 of 20
     - 20 of 20, one set aside by sign-off's rule and redrawn
     - none
   * - ``event_builder``, all modules
     - 26 of 30
     - 30 of 30, two more proved equivalent by sign-off and redrawn
     - none
   * - ``event_builder``, control
     - 14 of 20
     - 19 of 20, one more proved equivalent by sign-off and redrawn
     - 101 (proved by ``make mutant-proofs``)

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-3)
     - release 1.2 (rel-4)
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

- Top hold is 11 ps below release 1.1's, on a removal check of ``rst_n`` in scan at the fast
  corner (corrected in run rel-5: on a scan-only hold path from the core to the AXI register tree). The third round repairs hold in scan at the slow corner only, and no round repairs scan
  at the fast corner.
- The least partition budget margin fell from +0.435 to +0.195 ns, on ``u_finder2``
  ``event_late[2]`` (func, slow); the cause was not traced.
- The 0.6 ns hold share of the partition's results comes from one probe's measurement (record
  cand-2).
- The slew buffers on the partition's clock leaves are placed on the straight line from driver to
  register, kept 8 um clear of the SRAMs, and are not checked against the real route.
- The mending round has no wire estimate, and the scaled RC of the partition's rounds reads short
  nets high.
- The tree step's long gated-clock wires remain at the top.
- Some FLW message numbers are shared between the two levels' scripts.
- ``resync-cut`` fails on the frozen RTL and waits for a functional ECO (``signoff/pending``).
- ``--record`` is refused beside ``--release``; the record figures come from run cand-4, whose
  layouts this run equals byte for byte.
- The hand-off step failed in this run and passed only when run again on its layouts after the
  fix; no release run has yet passed every step on this code. Until ``make handoff-sources`` the
  hand-off's constraints were exercised only by ``make signoff``.
