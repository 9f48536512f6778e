Release run: one make signoff from a clean checkout
===================================================

Run rel-1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 372cffb, with
``build/`` linked to an empty folder, on the 15-core machine. It started at 01:34 and ended at
06:34 (UTC, 22 December 2026), and it rebuilt both levels from the RTL: the partition from
synthesis to its signed-off variant ``eco2``, the partition's views one corner a session, the top
from synthesis through its six post-route repair rounds to ``eco6``, both levels' whole sign-off
runs under the release bars, the own checks, the scan shift of both levels, the four-state, wrap
and merger simulations, and the hand-off views. Its step logs were in ``build/signoff/steps``.

Every figure in this record comes from rel-1 unless it names another run. Release 1.0 (tag
``v1.0``) is these layouts.

Summary line of ``scripts/signoff.sh``::

    lane simulation: simulation: 4 passed, 0 failed
    lane partition: partition: 1 passed, 0 failed
    lane partition_checks: partition_checks: 2 passed, 0 failed
    lane top: top: 2 passed, 0 failed
    lane top_signoff: top_signoff: 1 passed, 0 failed
    lane top_checks: top_checks: 5 passed, 0 failed
    signoff: 15 passed, 0 failed

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - lane
     - step
     - result
     - time
   * - simulation
     - ``four-state``
     - PASS
     - 23 s
   * - simulation
     - ``four-state-fault``
     - PASS
     - 14 s
   * - simulation
     - ``merger-wait``
     - PASS
     - 39 s
   * - simulation
     - ``wrap``
     - PASS
     - 51 min
   * - partition
     - ``stub_finder-signed``
     - PASS
     - 58 min
   * - partition checks
     - ``signoff-stub_finder`` (release bars)
     - PASS
     - 22 min
   * - partition checks
     - ``scan-shift-stub_finder``
     - PASS
     - 68 s
   * - top
     - ``event_builder-abstract``
     - PASS
     - 59 s
   * - top
     - ``event_builder-signed`` (flow and six repair rounds)
     - PASS
     - 3 h 30 min
   * - top checks
     - ``checks``
     - PASS
     - 12 min
   * - top checks
     - ``checks-faults``
     - PASS
     - 7 min
   * - top checks
     - ``scan-shift-event_builder``
     - PASS
     - 218 s
   * - top checks
     - ``scan-shift-fault``
     - PASS
     - 59 s
   * - top checks
     - ``handoff``
     - PASS
     - 6 min
   * - top sign-off
     - ``signoff-event_builder`` (release bars)
     - PASS
     - 22 min

The lanes overlapped: the partition's sign-off run and scan shift ran beside the top's flow, and
the top's own checks and hand-off beside its sign-off run.

Partition ``stub_finder``
-------------------------

The rebuilt partition is the same layout as sf-r4's ``eco2``: its ``6_final.def`` and
``6_final.v`` are equal byte for byte (``cmp``) to those of sf-r4's ``eco2`` that ev-r6 was built on;
the GDS files differ only in the time stamps that GDS carries. The whole sign-off run under the
release bars gives::

    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_cycles_per_frame=3 bench_latency_cycles=89 synth_cells=16608 die_area_um2=1.0121e+06 core_area_um2=9.9422e+05 cell_area_um2=2.9754e+05 wire_length_um=1.0848e+06 power_mw=15.69 period_ns=8.317 setup_slack_ns=0.12167 hold_slack_ns=0.08025 timed_endpoints=17864 exceptions=2 excepted_endpoints=0

Setup +0.122 ns and hold +0.080 ns, DRC and LVS clean, 15.69 mW on the workload, static IR drop
0.059% (0.704 mV) on VDD and 0.064% (0.768 mV) on VSS. Both scan chains shift a pattern through
the routed netlist with no bit wrong (956 and 955 flops).

Top ``event_builder``
---------------------

The top's chain gave layouts equal byte for byte (``6_final.def``, ``cmp``) to ev-r6's ``eco``,
``eco2`` and ``eco3``. The three mending rounds differ from ev-r6's, whose scripts changed between
its rounds: they name the port nets ``port_net_N``, and ``eco4`` buffers four ports
(``pll_bypass``, ``scan_out[1]``, ``scan_out[6]``, ``test_mode``). The mending rounds found 66, 8
and 3 endpoints below the repair's 0.1 ns setup margin; ``eco5`` left some of them there
(RSZ-0062). ``eco6`` routed the 26 long partition output nets again at twice the spacing.

The whole sign-off run on ``eco6`` under the release bars gives::

    SIGNOFF PASS event_builder: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_cycles_per_frame=3 bench_latency_cycles=89 synth_cells=21368 die_area_um2=5.2161e+06 core_area_um2=5.0335e+06 cell_area_um2=6.2235e+05 wire_length_um=2.2079e+06 power_mw=94.697 period_ns=24.95 setup_slack_ns=0.082554 hold_slack_ns=0.030263 timed_endpoints=56326 exceptions=20 excepted_endpoints=60 max_delays_ns=8

These are ev-so10's figures on ev-r6 ``eco6`` to the last digit, and its ``record`` check passes
against ``runs/signoff.csv``. Setup +0.083 ns and hold +0.030 ns in every mode and corner, DRC (3
of 3 items) and LVS (10 of 10) clean, router violations 0, 94.70 mW on the workload. Static IR
drop with ideal supplies: 0.064% (0.763 mV) on VDD, 0.065% (0.782 mV) on VSS, and 0.031%
(0.37 mV) on each PLL rail at its 4 mA budget. The longest checks were mutants (21.5 min), drc
(20 min), ir (19 min) and routing (17.6 min), run side by side at ``-j 8``.

.. image:: pictures/event_builder_rel1_routed.png
   :width: 640

Own checks
----------

On ``eco6`` with the partition's sign-off parasitics (``make checks``, ``checks-faults``):

- flat timing, six sessions: setup +0.083 ns (func slow), hold +0.030 ns (scan fast), no port over
  budget in any placement. The boundary tables of all six sessions equal those of ev-r6 ``eco6``
  (``cmp``), so the margin table in the integration notes stands (least +0.184 ns, bypass slow,
  ``u_finder0`` ``scan_in[1]``);
- insertion delay 4.919 ns slow and 2.168 ns fast, against 5.1 ns;
- partition utilization 46.43% after placement (52.13% on the final layout, not judged);
- channels 39.92 um, margins 20.16, 20.08 and 40.52 um;
- PLL keep-out, supply isolation, and interface timing in six sessions (worst hold 0.046 ns, bypass
  fast);
- every planted fault of these checks fails its check.

Scan shift: the top's eight chains and the partition's two pass with no bit wrong, and the planted
fault fails. ``make handoff`` wrote 43 files with their SHA-256 in ``MANIFEST.txt`` (scripts
372cffb). The top's slow model equals flat timing at ``clk_ref`` in insertion delay and in the
setup and hold of ``pll_enable`` and ``pll_config[0]``; its ``pll_lock`` clock to output is 0.084 ns
(latest) and 0.103 ns (earliest) later than flat timing (``model_compare.txt``).

Stricter antenna deck
---------------------

``signoff``'s antenna check reads the kit's deck, which takes a net as protected when any
diffusion is on it, even a driver that only a higher metal joins, and on the top it notes that the
inputs of ``stub_finder`` are not checked, for want of antenna values in the partition's LEF. The
stricter form of the kit's deck that ``signoff help closing`` gives (section ihp-sg13g2) counts
only antenna diodes joined at or below the metal that is judged, and lets a ratio up to 220
stand against the rule's 200. It was first run by hand on ev-r6 ``eco6`` (ant-1, 21 minutes,
2.8 GB), and is now ``make checks-antenna`` (commit 30f4526), which is not part of ``make
signoff`` at commit 372cffb. Its judge fails on every planted report of ``make
checks-antenna-fault`` (in CI).

On rel-1's partition (``make checks-antenna-stub_finder``)::

    antenna (stricter deck) on stub_finder: 34 items on 6 gates, 2 gates over the bar, 4 of rule Ant.b at most 220
      over   ratio 273.9   gate at (393.57, 502.72) in cell stub_finder: Ant.b_Metal3 and 4 more
      over   ratio 273.9   gate at (393.57, 504.53) in cell stub_finder: Ant.b_Metal3 and 4 more
      stand  ratio 215.6   gate at (420.60, 1189.80) in cell stub_finder: Ant.b_Metal2 and 5 more
      stand  ratio 203.8   gate at (396.62, 1185.35) in cell stub_finder: Ant.b_Metal2 and 5 more
    FAIL  antenna stub_finder: 2 gates over the bar, 0 errors

(each gate is a transistor gate; a cell input has two, and the tolerated lines are shortened here
to one a net). The gates over the bar lie inside the SRAM ``g_chip[1].u_ring.g_bank[0].u_bank``;
the nearest input pin of that SRAM is ``B_ADDR[5]``, 54 um away, on a net driven by an
``sg13g2_buf_1`` from placement's repair. The pin is the nearest one, not a traced connection.

On rel-1's top (``make checks-antenna-event_builder``, which judges the partitions in place too;
the same lines as on ev-r6 ``eco6``)::

    antenna (stricter deck) on event_builder: 98 items on 22 gates, 8 gates over the bar, 14 of rule Ant.b at most 220
      over   ratio 357.7   gate at (25.65, 443.06) in cell event_builder: Ant.b_Metal4 and 3 more
      over   ratio 255.3   gate at (27.56, 394.13) in cell event_builder: Ant.b_Metal4 and 3 more
      over   ratio 236.2   gate at (25.56, 439.50) in cell event_builder: Ant.b_Metal4 and 3 more
      over   ratio 273.9   gate at (393.57, 502.72) in cell stub_finder: Ant.b_Metal3 and 4 more
      stand  ratio 216.5   gate at (27.48, 439.50) in cell event_builder: Ant.b_Metal4 and 3 more
      stand  ratio 202.2   gate at (27.96, 409.26) in cell event_builder: Ant.b_Metal4 and 3 more
      stand  ratio 201.1   gate at (2244.68, 235.38) in cell event_builder: Ant.b_Metal4 and 3 more
      stand  ratio 200.3   gate at (2254.76, 238.94) in cell event_builder: Ant.b_Metal4 and 3 more
      stand  ratio 200.2   gate at (1384.04, 242.94) in cell event_builder: Ant.b_Metal4 and 3 more
    FAIL  antenna event_builder: 8 gates over the bar, 0 errors
      gate (25.65, 443.06) in event_builder: in u_finder0 (stub_finder) at (5.49, 193.58): hold5733 (sg13g2_dlygate4sd3_1) A on net west_in_address[15], driven by port
      gate (27.56, 394.13) in event_builder: in u_finder0 (stub_finder) at (7.40, 144.65): hold5727 (sg13g2_dlygate4sd3_1) A on net west_in_address[1], driven by port
      gate (25.56, 439.50) in event_builder: in u_finder0 (stub_finder) at (5.40, 190.02): input2005 (sg13g2_buf_1) A on net west_in_address[13], driven by port

(one line a net here). The three nets over the bar on the top run from tie cells in the top
(``u_finder0_31``, ``_36`` and ``_29``, ``sg13g2_tielo``) to west inputs of ``u_finder0``, the
west end of the row, whose western neighbour links a tie cell holds. ``antennas.tcl`` gives no
diode to an input that a tie cell holds. On ev-r6 ``eco6``, the gates at 200.2 to 201.1 in the strip were hold cells
on the nets ``stub_address[100]`` and ``lane_data[54]`` (looked up by hand).

Probe: the partition's gate areas in its abstract
-------------------------------------------------

A probe (ant-2, scripts outside the repository) gave the ``stub_finder`` master in a copy of ev-r6
``eco6`` the gate area behind each of its inputs, summed from the partition's routed database
(``sf-r4`` ``eco2``, 132 inputs with gate area; the partition's own metal on those nets was left
out), and ran OpenROAD's ``check_antennas`` on the top. It found four net violations, all on
tie-held inputs of ``u_finder0``: ``west_in_address[13]``, ``[14]``, ``[15]`` and ``[1]``, each
over the cumulative bar of 200 with no diffusion joined. Three of them are the stricter deck's
nets over 220 on the top; ``[14]`` reads 216.5 there, and the deck's ``[5]`` at 202.2 is not among
them. With antenna values in the partition's LEF, the flow's own antenna
repair and sign-off's antenna check would both see the nets into the partitions.

The same check on the partition alone passes ``net4842`` (the SRAM's ``B_ADDR[5]``): cumulative
111.32 on Metal2 against 200, and 139.81 on Metal3, where the driver's diffusion has joined and
the bar is 14,172. The stricter deck takes no driver as protection, and it reads the SRAM's gate
area from the GDS, not the 0.20085 um2 of the SRAM's LEF; it reports 273.9 on Metal3. That item
stays open as the deck reports it.

Trial: diodes on the routed top
-------------------------------

A trial round on a copy of ev-r6 ``eco6`` (ant-t1, a script outside the repository, 3 threads)
placed an ``sg13g2_antennanp`` beside each of the 106 partition inputs that a tie cell holds,
which the committed ``antennas.tcl`` leaves out. 26 of the diodes found no room between locked
cells, so legalization moved 155 cells, and detailed routing of the 158 touched nets stood at 295
violations (shorts and spacing on Metal2 to Metal5) from its seventh to its ninth iteration. It
was stopped there. The diodes belong in the flow before global routing, where ``antennas.tcl``
places the others, and not in a post-route round.
