Run rel-7: the top's repair rounds on the mended RTL, and its sign-off
======================================================================

Run rel-7 repairs the top's routed ``base`` of run rel-6 (the mended RTL, laid out on the views of
the partition's eco2, :doc:`rel-6`) in the build folder of that run, from a checkout that followed
the commits below, on 15 cores, between 23:51 (UTC, 24 December 2026) and 03:33 (25 December). Each round ran at 8
threads, on sign-off's extraction of the round before.

First round
-----------

Sign-off's slow extraction of ``base`` read -0.91 ns (TNS -45.7 ns) in func. The paths to the
enables of the merger's queue clock gates ``u_stub_merger.g_queue[*].u_data_gate`` and their clones
went through a ``sg13g2_nor4_2`` (``_17829_``) at x = 569 um that drove 590 um of wire (159 fF) to
the ``sg13g2_buf_8`` after it at x = 1,159 um, with a 2.08 ns edge and 1.78 ns of delay. The gates'
clock arrives 1.6 ns before the launching registers' (2.88 ns against 4.50 ns), as the merger's
gates are placed. The gate's edge is under the Liberty limit, so ``repair_design`` leaves it, and in
rel-6 setup repair stalled at -0.495 ns and then stopped on GRT-0228.

545 output pins had an edge over 0.8 ns on that extraction. The round now buffers those on failing
paths, one after the other, with the timing brought up to date after each buffer, so that the count
depends on the buffers before. Two tries of the first round, each from ``base``:

.. list-table::
   :header-rows: 1

   * - try
     - long wires on failing paths
     - round's own view after repair
     - sign-off's extraction of the round
   * - first (not committed)
     - 27 wires given a ``sg13g2_buf_4`` halfway towards their loads
     - +0.064 ns
     - -0.498 ns: the nor4_2 still drove 300 um (89 fF) with a 1.21 ns edge
   * - second (commit 489176a)
     - 24 wires given a ``sg13g2_buf_8`` beside the driver, a tenth of the way towards the loads
     - +0.055 ns (+0.05 ns after legalization and routing)
     - -0.20 ns, 3 endpoints: a string of ``sg13g2_buf_1`` from placement's repair in the block
       builder (``stream_word[0]`` to ``ser_data[0]``)

The round also buffered 77 partition outputs, repaired 14 slew and 85 capacitance pins (9 resized, 6
buffers), inserted 7 buffers, resized 10 cells and swapped 5 pins for setup, and 2 buffers for hold;
setup repair ended at iteration 48, under the cap of 200. 135 cells changed and 285 nets were
routed again, with 0 violations after routing. It took 25 minutes (00:18 to 00:43).

Later rounds
------------

.. list-table::
   :header-rows: 1

   * - round
     - mode, corner, scope
     - before (sign-off's extraction of the round before)
     - repair
     - cells changed, nets routed again
   * - eco2
     - func, fast, hold
     - hold +0.01 ns
     - 71 hold buffers
     - 80, 159
   * - eco3
     - scan, slow, hold
     - hold +0.09 ns
     - none
     - 0, 0
   * - eco4
     - func, slow, mend
     - setup -0.20 ns (TNS -0.50 ns)
     - 7 pins mended, 7 cells resized and 3 pins swapped; 6 ports buffered (``pll_bypass``,
       ``scan_out[1]``, ``[2]``, ``[3]``, ``[6]``, ``test_mode``)
     - 19, 42
   * - eco5
     - func, slow, mend
     - setup +0.10 ns
     - 1 cell resized
     - 1, 2
   * - eco6
     - func, slow, spaced
     - setup +0.10 ns
     - 8 partition output nets routed again at twice the spacing
     - 0, 8
   * - eco7
     - func, slow, last
     - setup +0.10 ns
     - 4 loads of ``clknet_3_2_0_u_stub_merger.count_clk`` buffered beside them for clock slew
     - 1, 2
   * - eco8
     - func, fast, hold
     - hold -0.03 ns
     - 5 hold buffers
     - 5, 10
   * - eco9
     - func, slow, mend
     - setup -0.05 ns (TNS -0.16 ns)
     - 1 pin mended (``_16082_`` to ``sg13g2_inv_2``), 3 cells resized and 3 pins swapped
     - 4, 8
   * - eco10
     - scan, fast, hold
     - hold +0.04 ns (11 endpoints under the 0.05 ns margin)
     - 11 hold buffers
     - 11, 22

eco7 was the last round of the table before this run. Its sign-off (``--record``) passed every
check but slack: hold -0.032 ns at the fast corner (``u_stub_merger.in_valid[0]`` to
``count_valid[0]``, in func, bypass and scan, 2 endpoints) and setup -0.032 ns at the slow corner
(``count_valid[4]`` to ``close_overflow``, 4 endpoints). Its clock-slew buffers had delayed the
clocks of the ``count_valid`` registers after the rounds that timed them (launch at 4.80 ns). The
own flat check read the same two misses. eco8 and eco9 were added for them (commit e7471ee).

On eco9 sign-off's slack check passed, 63 of 63 items (that sign-off run was stopped after its bench
check, once eco10 was under way), but the own flat check failed in scan at the fast corner: the
removal of ``axi_aresetn`` at ``u_clock_reset.u_axi_reset.stage2``, -0.003 ns, against a clock
arrival of 1.821 ns and the input delay that counts from the reference register (1.666 ns). eco10,
a hold round in scan at the fast corner, was added for it (commit 7b8861e).

Sign-off
--------

``signoff run signoff/event_builder.toml -j 8 --record`` on eco10, at commit 7b8861e, 03:00 to
03:30 (its summary lines are in ``runs/signoff_event_builder_rel7.txt``, and it rewrote the top's rows
of ``runs/signoff.csv``):

::

   SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.2818e+05 wire_length_um=2.1796e+06 power_mw=95.64
     setup_slack_ns=0.10307 hold_slack_ns=0.038938 timed_endpoints=56813 exceptions=20
     excepted_endpoints=72

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-5, eco7)
     - mended RTL (rel-7, eco10)
   * - setup (func, slow)
     - +0.099 ns
     - +0.103 ns (``work_magnitude[60]`` to ``lane_data[60]``)
   * - hold, worst of all modes and corners
     - +0.021 ns (scan, fast)
     - +0.039 ns (output hold of ``pll_lock``, bypass, fast); +0.052 ns between registers (fast)
   * - cell area, wire
     - 613,369 um2, 2.157 m
     - 628,180 um2, 2.180 m
   * - power on the workload
     - 95.60 mW
     - 95.64 mW
   * - IR drop, VDD and VSS
     - 0.083%, 0.060%
     - 0.101%, 0.047%
   * - synthesized cells
     - 21,368
     - 21,881

The mutation draw is that of the mended RTL's earlier runs: 30 of 30, and 19 of 20 of the control
draw with survivor 100, which ``make mutant-proofs`` proves equivalent (commit de8b98e, run in
``make ci``). DRC and LVS pass; the partitions are black boxes at this level and passed in the
partition's own run (rel-6).

Own checks
----------

At commit 7b8861e on eco10 and the partition's eco3, with the partition's sign-off parasitics
(``CHECKS_FINDER_PARASITICS=build/signoff/stub_finder_record/parasitics``, the folder of its
``--record`` run):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``checks``
     - PASS: flat timing in six sessions (setup +0.103 ns func slow, hold +0.029 ns scan fast),
       budget margins (least +0.081 ns, func, slow, ``u_finder2`` ``event_tag[1]``), insertion
       delay 4.806 ns slow and 2.147 ns fast, utilization 47.79%, channels 39.92 um, PLL, spares
       (top 64 clusters, farthest register 76.8 um)
     - 436 s
   * - ``checks-faults``
     - PASS
     - 230 s
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS, eight chains of 1,635 to 1,643 flops, no bit wrong
     - 132 s and 40 s
   * - ``checks-antenna-event_builder``
     - PASS: 28 items on 7 gates, none over the bar, 7 of rule Ant.b at most 220
     - 816 s
   * - ``handoff``
     - PASS, 44 files and their manifest (the manifest names the scripts as ``v1.2-24-g7b8861e-dirty``,
       since the record run had rewritten ``runs/signoff.csv`` in the checkout)
     - 288 s
   * - ``pictures-event_builder``
     - PASS, 64 clusters marked: ``pictures/event_builder_rel7_eco10_routed_spares.png``
     - 5 s

The least budget margin, +0.081 ns at ``u_finder2`` ``event_tag[1]`` (func, slow; release 1.2's
least was +0.195 ns), was traced with ``make trace-path TRACE_MODE=func TRACE_CORNER=slow
TRACE_ARGS='-path_delay max -through u_finder2/event_tag[1]'``: the partition's register
``g_chip[1].u_decoder.event_tag`` (``sg13g2_sdfrbpq_1``) drives 127 fF to the first delay cell of the
hold share (0.806 ns edge, 0.873 ns), and the path ends at ``u_event_counters.chip_step[162]``.

On eco7 and on eco9 the own flat check had failed as described above; on eco9 it failed only in
scan at the fast corner (-0.003 ns). The own checks' first try on eco7 stopped at once, since the
partition's sign-off parasitics are not in ``build/signoff/stub_finder`` when that run was made
with ``--record``.

CI
--

``.ci/run`` on a fresh clone of commit 060478c, with an empty HOME, from 03:35 to 04:22:
``ci: 21 passed, 0 failed``.

Not run
-------

- No release was made from the mended RTL: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout takes about three and a half hours, and the record check of a release run compares with
  ``runs/signoff.csv``, which this run's ``--record`` wrote. Run rel-8 (:doc:`rel-8`) is that
  release run.
- ``make wrap`` on the mended RTL: started at 23:55 beside the rounds, at low priority and two compile jobs; at 03:35 its Verilator build was still compiling one generated source of 32 MB (``Vbench___024root__0.cpp``, 3 h 42 min of one core), where release 1.2's whole ``make wrap`` took 4,253 s. It was not run to its end, and the cause was not traced. ``signoff/pending`` lists it as ``wrap``. The cause, the unsplit root source at -O1, was mended in commit 8d399fe, and the run then took 4 min 50 s.
