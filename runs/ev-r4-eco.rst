Top post-route repair
=====================

Run ev-r4 repairs the routed top of ev-r3 (:doc:`ev-r1-routing`, variant ``base``) on sign-off's
own extraction and writes variant ``eco`` in ``build/event_builder``. The stage is
``make event_builder-eco`` (``eco.tcl``) and follows the partition's post-route repair
(:doc:`sf-r3-eco`). It reads the routed database with sign-off's parasitics for the slow, fast
and typical corners, resumes global routing from the stored guides, repairs slew, capacitance,
setup and hold, legalizes, takes the wires off every touched net and routes them again, then
repairs antennas and fills. ``do-6_report`` and ``do-gds`` write the final files, with the GDS
merge given ``clock_pll`` as an empty cell as in the other top targets.

Starting point
--------------

A whole sign-off run of ``base`` failed slack and electrical in every mode. The figures below are
its own, one corner a session.

.. list-table:: Sign-off of ``base``
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - worst hold path
   * - func
     - slow
     - -1.727 (110 endpoints)
     - -0.551 (100 endpoints)
     - ``u_event_counters.read_value[4]`` to ``u_axi_registers.axi_rdata[4]``
   * - func
     - typical
     - +2.311
     - -0.367 (110)
     - the same
   * - func
     - fast
     - +2.933
     - -0.262 (159)
     - the same
   * - bypass
     - slow
     - +6.974
     - -3.395 (port ``pll_lock``), -0.551
     - ``u_pll_control.u_lock_sync.sync_out`` to ``pll_lock``
   * - scan
     - slow
     - +7.669
     - -1.724 (153)
     - ``u_axi_registers.cfg_window[5]`` to ``u_finder0/cfg_window[5]``

The worst setup paths run from ``u_block_builder.stream_word[*]`` to ``ser_data[*]`` through
two unit-size gates that drive eight loads each at over 1 ns of slew. Electrical failed on 115
pins over their slew limit at the slow corner, nearly all of them ``SCE`` pins of the merger's
cloned clock gates and scan flops (5.39 ns against 2.51 ns), on the test-enable net whose driver
``_15640_`` carries 466 fF against 300 fF::

    fail slew/func/slow_1p08V_125C: 115 pins over; worst u_stub_merger.g_queue[2].u_data_gate.u_cell/SCE 5.392 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _15640_/Y 465.6 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst place7075/X 16 (at most 8), clkbuf_leaf_52_clk_axi_out/X 9 (at most 8)

Crossings failed on chain 0, which entered the lockup latch ``scan_lockup_0`` from the core
reset's first stage ``u_clock_reset.u_core_reset.stage1``::

    fail reset/rst_n: in mode bypass, rst_n to u_clock_reset.u_core_reset.stage1: stage 1 of 2 (u_clock_reset.u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_clock_reset.u_core_reset.stage2

Repair
------

The repair runs in the functional mode, with ``::clock_tree_built`` set before the constraints
are read. With all three corners in one session the axi clock takes the slow corner's latency up
to the divider at the fast corner too, so the session sees hold misses of 2 to 3 ns from the core
into the axi registers and on the axi ports. As in the flow after the tree, those paths get
``set_false_path -hold`` in the repair session only, so that hold repair does not chase them.

The stage makes these changes in order.

- Chain 0 is reordered at the latch by three reconnections of ``SCD`` and ``D``, so that it now
  runs ``u_lock_sync.stage1``, ``u_core_reset.stage1``, ``u_lock_sync.sync_out`` and then
  ``scan_lockup_0``. New runs get the same order from the scan stitching.
- repair_design (20% slew and 40% capacitance margin) runs with the case analysis on
  ``test_mode`` and ``scan_en`` lifted, since it leaves a net under a constant alone and the
  test-enable tree was the worst slew of the design.
- repair_timing for setup (margin 0.1 ns) and hold (margin 0.05 ns) follows, then legalization.

Before repair the session read setup -1.73 ns (TNS -40.3 ns) and hold -0.54 ns, close to
sign-off's setup. repair_design inserted 30 buffers in 145 nets and resized 11 cells
(16 slew, 8 fanout and 133 capacitance violations). Setup repair resized 63 cells up, inserted
11 buffers and swapped pins on 16 cells, and ended at +0.068 ns against its 0.1 ns margin
(RSZ-0062). Hold repair inserted 205 buffers for 274 endpoints and ended at +0.050 ns. The
session then read::

    worst slack max 0.07
    tns max 0.00
    worst slack min 0.05
    [INFO FLW-0961] 2036 cells changed, 3492 nets to route again

The tree's delay chain at the core root (``clk_core_delay_*``) was left as it is. The boundary
hold misses have the partition's pins late against the top's registers, so a shorter chain
would make them worse.

Result
------

The repair itself took about 3 minutes on 4 threads, from loading the database to the list of
nets to route again. Detailed routing of the repaired database then worked over the whole die
rather than the 3,492 nets alone, much as the first routing of ev-r3 did::

    [INFO DRT-0199]   Number of violations = 15555.
    [INFO DRT-0199]   Number of violations = 4881.
    [INFO DRT-0199]   Number of violations = 4277.
    [INFO DRT-0199]   Number of violations = 1891.
    [INFO DRT-0199]   Number of violations = 1368.

Its first pass took about 13 minutes and each later pass 5 to 9. The run was stopped after
about 49 minutes of detailed routing, in the sixth pass at 1,140 violations. Variant ``eco``
therefore has no routed database (``6_1_fill.odb``), no final report and no GDS, and sign-off
was not run on it.

.. list-table:: Timing before and after repair
   :header-rows: 1

   * - figure
     - ``base``, sign-off
     - repair session, before
     - repair session, after
     - ``eco``, sign-off
   * - setup, func (ns)
     - -1.727 (slow)
     - -1.73 (TNS -40.3)
     - +0.07 (TNS 0)
     - not run
   * - hold, func (ns)
     - -0.551 (slow), -0.262 (fast)
     - -0.54
     - +0.05
     - not run
   * - slew, pins over (slow)
     - 115
     - 115
     - not reported
     - not run
   * - capacitance, pins over (slow)
     - 4
     - 4
     - not reported
     - not run

The session's hold figure excludes the core to axi paths, whose sign-off misses are listed below.
Detailed routing after a repair of this size takes as long as a first routing of the top, so
the stage needs well over an hour on 4 threads. Fewer moved cells would shorten it.
Legalization moved about 1,700 cells that repair had not touched, and those could be held by
setting them LOCKED around detailed_placement.

Not done or not checked
-----------------------

- The reads from ``u_event_counters`` into ``u_axi_registers.axi_rdata[*]`` miss hold at
  sign-off by up to 0.55 ns (slow) and 0.26 ns (fast), and they are among the paths that the
  repair session must exclude. The session cannot show them, since with three corners loaded
  their fast-corner figure is 2 to 3 ns too pessimistic and the slow one too optimistic. A round
  with the slow corner alone loaded, adding delay cells at those registers' data pins, should
  close them, because they have over 3.8 ns of setup slack.
- The output hold miss on ``pll_lock`` in bypass mode (-3.39 ns at the slow corner) and the
  scan-mode hold misses from the axi configuration registers into the partitions (-1.72 ns)
  come from those modes' constraints and clocks and were not repaired here.
- The slew of the test-enable tree and the scan order at the latch were repaired in the session
  only. Neither electrical nor crossings was run on a result.
- Structure still fails, because ``scan_lockup_0`` is not listed as an allowed latch in the
  sign-off description.
