Release 1.1, run rel-3
======================

Release 1.1 is the layouts of run rel-3: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 9d2941a with ``build/`` empty, on 15 cores. It rebuilt both levels from the RTL, with the
partition's antenna diodes, the antenna values in the partition's LEF and the top's seven repair
rounds, and ended with ``signoff: 17 passed, 0 failed`` in 2 h 56 min. Both levels give SIGNOFF PASS
under the release bars, and the stricter antenna deck finds no gate over its bar at either level.

Steps
-----

The run went from 19:15:52 to 22:12:16 (UTC, 22 December 2026). Its lanes are those of
``scripts/signoff.sh``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stub_finder-signed``
     - PASS
     - 1,988 s
   * - ``signoff-stub_finder`` (release bars)
     - PASS, 30 checks
     - 868 s
   * - ``scan-shift-stub_finder``
     - PASS, 956 and 955 flops
     - 49 s
   * - ``checks-antenna-stub_finder``
     - PASS
     - 261 s
   * - ``four-state``, ``four-state-fault``, ``merger-wait``
     - PASS
     - 46 s in all
   * - ``wrap``
     - PASS
     - 2,249 s
   * - ``event_builder-abstract``
     - PASS, 339 pins annotated (145 inputs, 194 outputs)
     - 39 s
   * - ``event_builder-signed`` (flow and seven repair rounds)
     - PASS
     - 6,644 s
   * - ``checks``, ``checks-faults``
     - PASS
     - 456 s and 230 s
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS, eight chains of 1,631 to 1,633 flops
     - 168 s and 40 s
   * - ``checks-antenna-event_builder``
     - PASS
     - 755 s
   * - ``handoff``
     - PASS, 43 files and their manifest
     - 263 s
   * - ``signoff-event_builder`` (release bars)
     - PASS, 31 checks
     - 793 s

Partition
---------

The partition's ``6_final.def`` and ``6_final.v`` equal those of rel-2 byte for byte, and its GDS
equals rel-2's in every record but the dates. Sign-off under the release bars::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=2.9886e+05 wire_length_um=1.0857e+06 power_mw=15.725 period_ns=8.317 setup_slack_ns=0.084656 hold_slack_ns=0.080723 timed_endpoints=17864 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stricter deck finds two gates at 200.6, under the 220 that may stand::

    stand  ratio 200.6   gate at (141.32, 163.34) in cell stub_finder: Ant.b_Metal4 and 3 more
    PASS  antenna stub_finder: no item over the bar

Static IR drop is 0.059% on VDD (0.71 mV) and 0.064% on VSS (0.77 mV).

Top
---

The top's variants ``base`` to ``eco6`` equal rel-2's, and ``eco7`` equals that of fix-1 (DEF and
netlist byte for byte, the GDS in every record but the dates), so the figures that fix-1 wrote into
``runs/signoff.csv`` are this layout's. Sign-off under the release bars::

    PASS  antenna      1 of 1 items passed, 30 s
    PASS  drc          3 of 3 items passed, 635 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6.0426e+05 wire_length_um=2.1004e+06 power_mw=94.644 period_ns=24.95 setup_slack_ns=0.068686 hold_slack_ns=0.032003 timed_endpoints=56324 exceptions=20 excepted_endpoints=56 max_delays_ns=8
    SIGNOFF PASS event_builder: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off's antenna check finds no net over the rule, with the partition's inputs judged from the
antenna values of its LEF. The stricter deck finds nothing, the partitions in place included::

    antenna (stricter deck) on event_builder: 0 items on 0 gates, 0 gates over the bar, 0 of rule Ant.b at most 220
    PASS  antenna event_builder: no item over the bar

Static IR drop is 0.106% on VDD (1.28 mV, at ``scan_lockup_tie_0`` beside the PLL), 0.055% on VSS
and 0.031% on each PLL rail with its 4 mA budget.

The own checks pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions on sign-off's extraction of both levels
     - setup +0.069 ns (func, slow), hold +0.032 ns (func, bypass and scan, fast)
   * - partition budgets, four placements
     - no port over budget; least margin +0.435 ns (func, slow, ``u_finder0``
       ``event_corrected[0]``)
   * - insertion delay
     - 4.931 ns slow, 2.155 ns fast, against 5.1 ns
   * - partition utilization after placement
     - 46.43% of 570,757 um2
   * - channels
     - 39.92 um, at most 40
   * - PLL keep-out, supplies, interface timing
     - pass in six sessions, worst hold 0.050 ns (func and scan, fast)
   * - planted faults (``checks-faults``, ``scan-shift-fault``)
     - each fails its check

The least margins to the partition budgets in every mode, corner and placement, from each
session's ``boundary.tsv`` (budget less arrival for inputs, time left outside less budget for
outputs), are the table under Partition budgets in *Event builder integration notes*.

The routed top (``eco7``, drawn by ``scripts/layout_picture.py`` from its GDS):

.. image:: pictures/event_builder_rel3_routed.png

The routed partition is the picture of rel-2 (``pictures/stub_finder_rel2_routed.png``), whose
layout it equals. The summary lines of both sign-off runs are in
``runs/signoff_stub_finder_rel3.txt`` and ``runs/signoff_event_builder_rel3.txt``.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (rel-1)
     - release 1.1 (rel-3)
   * - partition setup, hold (ns)
     - +0.122, +0.080
     - +0.085, +0.081
   * - partition cells (um2), power (mW)
     - 297,540, 15.69
     - 298,860, 15.73
   * - top setup, hold (ns)
     - +0.083, +0.030
     - +0.069, +0.032
   * - top cells (um2), wire (m), power (mW)
     - 622,350, 2.208, 94.70
     - 604,257, 2.100, 94.64
   * - insertion delay, slow (ns)
     - 4.919
     - 4.931
   * - least partition budget margin (ns)
     - +0.184
     - +0.435
   * - stricter antenna deck
     - four nets over the bar
     - no gate over the bar
   * - top sign-off checks
     - 31
     - 31

Both levels gave setup margin away, which the fixes were meant to avoid: the partition 37 ps and the
top 14 ps. The partition's worst path runs inside it, from ``u_sorter.second_stage[41]`` to
``u_sorter.stub_chip[0]`` (+0.085 ns). A look-up in the routed database (probe path-1, an OpenROAD
session outside the repository) finds no diode on any of the 25 nets that the path drives. The
diodes were placed after global routing, and legalization moved cells by up to 21.5 um to make room
for them (record rel-2), so the detailed routes and the post-route repair that followed differ from
1.0's.

In the top, the two worst paths lie inside it, from ``u_stub_merger.work_magnitude[69]`` to
``lane_data[61]`` (+0.069 ns) and from ``u_block_builder.stream_word[3]`` to ``ser_data[18]``
(+0.077 ns), both through buffers that placement inserted. The same look-up on ``eco7`` finds no
antenna diode on any of the 45 nets that these paths drive, and the partition's view gives a clock
latency 31 ps shorter than at 1.0 (2.142 against 2.173 ns, slow). The loss is therefore the top's
own placement and repair, laid out anew because its abstract and antenna repair changed, and not a
diode on the path. It was not traced further.

Not done, and weaknesses
------------------------

- On the partition, 20 of the 142 SRAM inputs whose driver lies 40 um or more away have no diode
  on their net, because the post-route hold repair split them behind ``sg13g2_dlygate4sd3_1``
  cells. The stricter deck passes them on this layout, but the rule is not held by construction.
- The lookup of ``make checks-antenna`` names the SRAM pin nearest a gate, which named the wrong
  pin on rel-1. It is read only when a gate is over the bar.
- ``--record`` is refused beside ``--release``, so the record figures come from fix-1 and a run on
  rel-2's partition, and this run's record check compared with them.
- Setup margin stands 37 ps below release 1.0's in the partition and 14 ps below in the top.
  Neither worst path carries a diode, and the loss was not traced further than that.
