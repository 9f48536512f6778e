Levelled strip, gated branches and repair at global route
=========================================================

Run ev-r6 builds the top from the RTL in variant ``base`` of ``build/event_builder``, with the
partition sf-r4 rebuilt from its committed configuration (same figures as sf-r4: 46.43% after
placement, SIGNOFF PASS with setup +0.122 ns and hold +0.080 ns) and its views written afresh.
It was made from commit af5ed6d with this record's two changes in the working tree, which the
commit of this record carries. It carries ev-c's partial blockage over the strip's east end (:doc:`ev-c-east-density`) and two
changes made for it:

- The merger's clock gates are moved up the core tree after it is built (``cts.tcl``, gated
  branches). In ev-r5 the insertion delay was 5.195 ns against 5.1 ns at the slow corner, at the
  registers behind the merger's gates, whose trees end up to 1.2 ns after the core registers'
  mean.
- Repair and antenna repair after global routing are switched back on (``SKIP_INCREMENTAL_REPAIR``
  and ``SKIP_ANTENNA_REPAIR`` = 0). In ev-r5 both were off, and the routed top missed setup by
  24.9 ns on cells that no repair had buffered for their routed length.

Gated branches
--------------

Each clock gate whose registers are more than 0.1 ns after the core mean is moved onto the net
above its own, one net at a time, while the net has fewer than eight loads and the registers stay
after the mean. 42 of the 131 gates moved (``FLW-0954``), all of them the merger's. The latest
gates, before the delay chain at the root (slow corner, placement parasitics)::

    [INFO FLW-0953] u_stub_merger.u_work_gate.u_cell_clone2: 46 registers 4.11 ns, now 3.53 ns on clknet_1_0_2_clk_core, core mean 2.88 ns (slow)
    [INFO FLW-0953] u_stub_merger.u_work_gate.u_cell_clone1: 46 registers 3.88 ns, now 3.48 ns on clknet_1_1_2_clk_core, core mean 2.88 ns (slow)
    [INFO FLW-0953] u_stub_merger.u_input_gate.u_cell: 46 registers 3.79 ns, now 3.21 ns on clknet_1_1_1_clk_core, core mean 2.88 ns (slow)

The balance after the tree is as in ev-c::

    [INFO FLW-0937] partition pins 2.16/2.15/2.14/2.17 ns, partition registers 1.86 ns after their pin, core registers 4.29 ns after 17 delay stages, axi registers 4.22 ns with the divider on net10818 (slow)

The gates that moved sit on nets that span a larger part of the strip, whose wire delay shrinks
less than the cells' at the fast corner. The fast-corner hold step found more misses than in
ev-c, between gated branches (for example ``u_stub_merger.in_address`` into
``u_stub_merger.g_queue[0].address`` through the scan input, 0.57 ns of clock skew at the fast
corner), and ended at -0.20 ns, which is left to the repair after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - ev-c
     - ev-r6
   * - setup after placement, WNS (ns)
     - +0.41
     - +0.41
   * - hold cells of the fast-corner step (two passes)
     - 795 + 349
     - 1,195 + 1,142
   * - hold after the fast-corner step, fast corner (ns)
     - not recorded
     - -0.20

Repair at global route
----------------------

Three global routes were made from the same database after the tree, two of them in variants
``g1`` and ``g2`` of their own, at 4 threads; ``base`` then repeated ``g2``'s settings at 12 threads
with identical figures. Slow corner in func, global-route parasitics, from the step's metrics:

.. list-table::
   :header-rows: 1

   * - figure
     - repair off, antenna repair off
     - repair on (g1)
     - repair on, antenna repair on (g2, base)
   * - setup WNS / TNS (ns)
     - -0.478 / -4.33 (31 endpoints)
     - +0.025 / 0
     - +0.036 / 0
   * - hold WNS (ns)
     - +0.127
     - +0.127
     - +0.127
   * - legalization, largest move (um)
     - none
     - 3.8 and 16.3
     - 3.8 and 16.3
   * - antenna violations at the end of the step
     - not checked
     - not checked
     - 0 (78 found, 96 jumpers and 11 diodes)
   * - overflow
     - 0
     - 0
     - 0
   * - wire length (um)
     - 2,743,365
     - 2,744,308
     - 2,744,308
   * - step run time
     - 3 min 30 s
     - 6 min 38 s
     - 7 min 21 s

Repair found one slew, two fanout and one capacitance violation and 30 setup endpoints, and
legalization moved no cell more than 16.3 um, against up to 1,000 um in ev-r5. Both repairs are on
in the configuration now.

Routing
-------

Detailed routing at 12 threads reached no violation after 10 iterations in 23 min 55 s (8.5 cores
busy on average), where ev-r5 took 45 iterations and 2 h 20 min::

    iteration    0       1      2      3     4     5     6     7     8     9
    ev-r6        16,331  6,209  5,969  354   53    11    11    2     2     0

Routed wire length is 2,155,557 um. The router's antenna check after routing found 22 nets, which
the flow leaves to the post-route repair (``SKIP_ANTENNA_REPAIR_POST_DRT``). The flow's final
report on the routed variant ``base`` gives setup -1.074 ns (TNS -40.10 ns) at the slow corner in
func, on the recovery of the core reset into the merger's queue registers through a string of
``sg13g2_buf_1`` from placement's repair, and no hold miss.

Own checks on ``base`` with sf-r4 eco2 (``make checks``, output in ``build/checks_r6``):

.. list-table::
   :header-rows: 1

   * - check
     - ev-r5
     - ev-r6 base
   * - insertion delay, slow / fast (ns)
     - 5.195 / 2.461
     - 4.798 / 2.272 (pass)
   * - flat setup, func slow (ns)
     - -21.675
     - -1.192 (104 endpoints)
   * - flat hold, func fast / scan slow (ns)
     - -0.074 / -0.436
     - -0.127 / -0.258
   * - partition budgets, func slow
     - six ports of ``u_finder3`` over
     - two ports of ``u_finder3`` over (``event_corrected[1]`` and ``[3]``, 4.916 and 4.761 ns
       left outside against 5.0)
   * - channels, PLL layout and timing
     - pass
     - pass

The two outputs of ``u_finder3`` drive nets of 1,057 and 1,597 um to the event counters without a
buffer, so the partition's output driver is slow at the top's load. The post-route repair now
places an ``sg13g2_buf_8`` beside each partition output whose net spans more than 400 um (66 in
ev-r6) before it repairs the rest.

Post-route repair
-----------------

``make event_builder-signed`` repairs the routed ``base`` in rounds, each on sign-off's
extraction of the round before and with one mode and corner loaded. Figures in the rounds are the
repair session's own, on sign-off's parasitics, before its legalization and routing:

.. list-table::
   :header-rows: 1

   * - round
     - mode, corner
     - before
     - repair
     - after (in the session)
     - legalization and routing
   * - eco
     - func, slow
     - setup -1.75 ns (TNS -104.3), 39 slew and 81 capacitance pins
     - 66 partition outputs buffered, 34 cells resized and 14 buffers for slew and capacitance,
       28 resized and 8 buffers for setup, 1 hold buffer
     - setup +0.12 ns, hold +0.05 ns
     - no room between the locked cells (``FLW-0976``), so every cell could move: 301 cells
       changed, 552 nets routed again; antenna repair in three rounds (58, 4 and 1 diodes);
       38 min
   * - eco2
     - func, fast, hold only
     - hold -0.08 ns (183 endpoints under the 0.05 ns margin)
     - 17 hold buffers and resizing
     - hold +0.05 ns
     - 144 cells changed, 285 nets; 19 diodes; 24 min
   * - eco3
     - scan, slow, hold only
     - hold -0.10 ns (31 endpoints)
     - 25 hold buffers
     - hold +0.06 ns
     - 25 cells changed, 46 nets; 1 diode

The scan round wrote its database with the scan constraints, and the flow's final report, which
reads that file, ran its metrics for over 20 minutes without an end (``report_checks -from`` on a
clock selected by ``test_mode``). The round now writes the routed variant's func constraints back
before the report (``eco.mk``). The script of that round was also edited while it ran, and the
session, which reads its script a command at a time, stopped with an error after writing its
routed database (``6_1_fill.odb``), which is complete. Its report and GDS were made by hand with
``do-6_report do-gds``.

A fourth round, func at the slow corner again for the setup that the hold rounds and their
legalization had taken, stopped in ``repair_design`` on the stored global routes after the third
round (``RSZ-0074``, failed to build tree from global routes for pin ``_23130_/Y``). The two
mending rounds below took its place.

Mending rounds
--------------

Two more rounds in func at the slow corner, in mending mode (``TOP_ECO_MEND=1``), each on
sign-off's extraction of the round before, now the last two rounds of ``make event_builder-signed``.
A mending round does not run ``repair_design``: a session of its own lists the pins over their
limits on sign-off's parasitics, and the round sizes each one up, or buffers it beside its pin
where the cell has no larger size, before it reads the parasitics. It then repairs setup and
hold, buffers every port that still meets logic, and legalizes with every untouched cell locked.

.. list-table::
   :header-rows: 1

   * - round
     - before (sign-off's extraction of the round before)
     - repair
     - after (in the session)
     - legalization and routing
   * - eco4, from eco3
     - setup -0.592 ns (55 endpoints), 10 capacitance pins, three ports meeting logic
     - 9 cells sized up (three ``inv_1``, five ``buf_1``, one ``sdfrbpq_1``), one buffer on
       ``u_block_builder.g_buffer[0].g_slot[8].value[17]``, whose flop is already
       ``sdfrbpq_2`` (626 fF against 600 fF); 20 cells resized and 7 pins swapped for setup; 4
       ports buffered (``pll_bypass``, ``scan_out[1]``, ``scan_out[6]``, ``test_mode``)
     - setup +0.105 ns, hold +0.12 ns
     - 33 cells changed, 81 nets routed again, no antenna repair needed, 0 violations; 32 min
   * - eco5, from eco4
     - setup -0.095 ns (one endpoint, ``u_stub_merger.count_valid[7]`` to ``head[30]``)
     - 7 cells resized and 5 pins swapped; the nets of the four ports renamed (below)
     - setup +0.067 ns, hold +0.12 ns
     - 7 cells changed, 20 nets; 0 violations; 12 min
   * - eco6, from eco5, long partition outputs spaced (``TOP_ECO_SPACED=1``)
     - ``u_finder0`` ``event_corrected[1]`` 0.131 ns over its output budget (own flat check)
     - 1 cell resized and 3 pins swapped; 26 partition output nets longer than 100 um given a
       rule of twice the spacing on every layer and routed again
     - setup +0.106 ns, hold +0.12 ns
     - 1 cell changed, 28 nets; one antenna diode, 0 violations; 23 min

The first session of eco4 stopped on ``FLW-0972``: the mending script had no larger cell for the
flop ``value[17]``, and it now buffers such a pin. The first session of eco5 stopped in
``repair_timing`` on the stored global routes (``RSZ-0074`` for ``place7018/X``, after 5 resizes):
rebuffering builds trees from the guides. A mending round now repairs setup by sizing and pin
swaps alone (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), and eco5 closed so.

Sign-off's parasitics check on eco4 (ev-so6) found the four new port nets without parasitics: each
was named like the buffer that drives or reads it (``port_buffer_0``), and the extraction's name map
then served the instance. A copy of eco4 with only those nets renamed passed the check. The port
block now gives the port's net the port's name and the net on the logic's side ``port_net_N``, and
eco5 renamed the four nets of eco4 so.

The same first session of eco5 also tried to return the 44 partition-output buffers that the first
round's legalization had taken 30 to 390 um from their pins, each at its pin with every other cell
locked: legalization placed all 44, none within 12 um of its pin, since the strip's rows beside
the partitions' south edges are full (gaps of one or two sites between y 200 and 249 um under
``u_finder0``). That step was taken out again. It is the cause of the budget miss on eco5 below.

The miss is at a partition output whose buffer stands 211 um from the pin: the pin's net carries
189 fF in sign-off's slow extraction, 67 fF to ground and 121 fF of coupling, against the 20 fF
that the partition's budget assumes, and the partition's own output buffer, an ``sg13g2_buf_1``,
drives it with the net inside the partition, 415 fF in all. eco6 gives each partition output net
longer than 100 um whose cells stay where they are a non-default rule of twice the spacing and
routes it again. The pin then leaves 5.221 ns outside the partition against 5.0 ns (4.869 ns on
eco5).

Sign-off
--------

A whole run on ``eco2`` (ev-so4) and a run of every layout and timing check but DRC on ``eco3``
(ev-so5, with the AXI divider listed under ``[[timing.offset]]``), excerpts in
``runs/signoff_event_builder_r6.txt``:

.. list-table::
   :header-rows: 1

   * - check
     - ev-r5 base (ev-so3)
     - ev-r6 eco2 (ev-so4)
     - ev-r6 eco3 (ev-so5)
   * - setup, func slow (ns)
     - -24.9 (228 endpoints)
     - -0.592 (55)
     - -0.592 (55)
   * - hold and removal, worst (ns)
     - -0.281 scan
     - -0.104 removal and -0.101 hold in scan, slow
     - +0.030, all pass
   * - port skew
     - func 0.504, scan 1.578 (limit 1.2)
     - scan 1.562, the divider only
     - pass, divider listed
   * - clock-pin slew, typical
     - 160.8 ps
     - pass
     - pass (118.4 ps)
   * - electrical
     - 156 slew, 40 capacitance pins
     - 10 capacitance pins (worst 329.9 fF against 300), 3 ports without a buffer
     - as eco2
   * - antenna
     - 82 nets
     - pass
     - pass
   * - DRC, LVS
     - not run
     - pass, pass
     - not run, pass
   * - power (mW)
     - 95.3
     - 94.7
     - 94.7
   * - IR drop, VDD / VSS
     - 0.071% / 0.045%
     - pass
     - 0.064% / 0.065%

The setup miss is in the merger, from ``u_stub_merger.head`` to ``u_stub_merger.lane_data``. The
first round had brought these paths to +0.12 ns in its session, and its legalization found no room
between the locked cells and let every cell move, which cost them again. The capacitance misses
are placement buffers on the same nets as before the repair, 10 to 30 fF over. ``pll_bypass``
drives the bypass multiplexer's select with no buffer, since the flow buffers no port under case
analysis, and ``scan_out[1]`` and ``scan_out[6]`` hang on chain-end registers whose outputs also
feed logic. The first repair round now buffers every port that meets logic, after its repair
(``eco.tcl``), which has not run in a complete round.

The AXI divider is clocked up the core tree, about 1.5 ns ahead of the core registers, so that the
divided clock reaches the AXI registers with them (*Event builder specification*, AXI divider and
forwarded clock). In scan it is 1.562 ns from the mean against 1.2 ns, on its ``rst_n`` and
``scan_en`` paths, and it is listed as clocked apart, with its paths still timed on its own clock.

Own checks on ``eco3`` with sf-r4 eco2 (``make checks``): insertion delay 4.814 ns slow and
2.283 ns fast, channels, budgets in all four placements in every mode and corner (``fc_resync`` at
most 5.119 ns against 6.3 ns) and the PLL checks pass; flat timing fails with setup -0.219 ns in
func at the slow corner (10 endpoints) and hold -0.074 ns in scan at the slow corner (50
endpoints), -0.007 ns in scan and -0.001 ns in func and bypass at the fast corner. The scan shift
through all eight chains of the routed netlist gives no bit wrong.

Sign-off of the last round
--------------------------

Runs on ``eco4``, ``eco5`` and ``eco6``. The runs of the parasitics to the constraints checks
(ev-so6, ev-so7, ev-so9) took the top on the command line, with the configuration of commit
4a260ca for eco4 and eco5 and of be73545 for eco6; the whole runs with ``--record`` used the
configuration of commits 881c1e4 (ev-so8) and 6ffff1f (ev-so10). The last whole run's summary lines
are in ``runs/signoff_event_builder_r6_eco6.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - eco4 (ev-so6)
     - eco5 (ev-so7)
     - eco5, whole (ev-so8)
     - eco6 (ev-so9)
     - eco6, whole (ev-so10)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (only the two pending rows, which nothing failed any more)
     - **SIGNOFF PASS**, 30 checks
     - SIGNOFF PARTIAL, all 10 checks run pass
     - **SIGNOFF PASS**, 30 checks
   * - setup, func slow (ns)
     - -0.095 (1 endpoint)
     - +0.071
     - +0.071
     - +0.083
     - +0.083
   * - hold, every mode and corner (ns)
     - +0.030
     - +0.030
     - +0.030
     - +0.030
     - +0.030
   * - electrical
     - pass
     - pass
     - pass
     - pass
     - pass
   * - parasitics
     - 4 port nets without parasitics
     - pass
     - pass
     - pass
     - pass
   * - DRC, LVS, antenna
     - not run
     - not run
     - pass
     - antenna and routing pass
     - pass
   * - power (mW)
     - \-
     - \-
     - 94.7
     - \-
     - 94.7
   * - IR drop, VDD / VSS / PLL
     - \-
     - \-
     - 0.064% / 0.065% / 0.031%
     - \-
     - 0.064% / 0.065% / 0.031%

The whole runs took 44 and 48 minutes at ``-j 8``, DRC 2,619 s and 2,786 s of them. With the
release bars (``signoff run --release``, configuration of commit 5099cf6, on the same layouts),
the top gives SIGNOFF PASS with 31 checks (ev-so11) and the partition sf-r4 eco2 SIGNOFF PASS with
30 checks. Port skew in
scan is 0.524 ns against 1.2 ns at the slow corner, and clock-pin slew 118.4 ps at the typical
corner, on both.

Own checks on ``eco6`` with sf-r4 eco2 (``make checks`` at commit 6ffff1f, on sign-off's
extraction of each level, one file a corner) all pass: flat timing meets setup (+0.083 ns) and
hold (+0.030 ns) in every mode and corner, equal to sign-off's, and every budget in all four
placements, the least margin +0.184 ns (``u_finder0`` ``scan_in[1]``, bypass, slow); insertion
delay 4.919 ns slow and 2.168 ns fast against 5.1 ns; channels (39.92 um), utilization (46.43%) and
the PLL checks. The scan shift through all eight chains of the routed netlist gives no bit wrong.
The fault cases of the checks (``make checks-faults``) each fail their check, run on eco5.

On ``eco5`` the same checks passed but one budget: ``u_finder0``'s output ``event_corrected[1]``
left 4.869 ns outside the partition in func at the slow corner against 5.0 ns (its path to
``u_event_counters.chip_step[19]`` had 2.996 ns of setup slack); on eco3 the flow's own extraction
(one RC corner) had read 5.089 ns there. eco6 was made for it (mending rounds, above).

Before commit 4a260ca flat timing read the flow's ``6_final.spef`` (one RC corner) at both corners
and the kit's Liberty revision 0.1.4, whose pin capacitances differ by up to 2 fF from the
platform's 0.1.3 that the flow and sign-off read. That made its scan hold -0.074 ns where
sign-off's was +0.047 ns on the same path (``u_axi_registers.commit_block[5]``).

Hand-off views
--------------

``make handoff``, at commit 6ffff1f with only the records and documents edited, built every view of
both levels into ``build/handoff`` (43 files in ``MANIFEST.txt``), the partition's from sf-r4 eco2
and the top's from ``eco6`` into ``build/handoff/event_builder``: GDS, LEF abstract (3,320 x 1,571.1 um,
306 pins, 380 obstructions), netlists with and without supply pins, SPEF and Liberty at three
corners and the SDC of each mode, each mode's files read alone on the final database. The slow
model against flat timing of the routed top with its SPEF (``model_compare.txt``, without
derates), in ns:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - model
     - flat
     - model minus flat
   * - ``clk_ref``
     - insertion, min / max
     - 4.683 / 4.687
     - 4.683 / 4.687
     - 0 / 0
   * - ``pll_enable``
     - setup / hold
     - -3.771 / 3.902
     - -3.771 / 3.902
     - 0 / 0
   * - ``pll_config[0]``
     - setup / hold
     - -3.694 / 3.827
     - -3.694 / 3.827
     - 0 / 0
   * - ``pll_lock``
     - clock to output, max / min
     - 5.241 / 5.241
     - 5.157 / 5.138
     - +0.084 / +0.103

The same run on ``eco5`` (commit 881c1e4) gave the same figures, and on ``eco3`` (commit 9d1b48d)
figures within 5 ps of these.

The model has arcs only for the ports timed from ``clk_ref``. The core and AXI clocks start inside
the block (``u_pll/clk_out``, the AXI multiplexer), so the links, ``fc_resync``, the serializer and
the AXI ports have no arc (10 of 18 figures), and their flat figures are given instead. The
figures of ``fe0_data`` and of ``fc_resync`` setup rest on the partition's abstract and are
estimates.

Not run on ev-r6: a ``make signoff`` of the whole chain from a clean checkout. ``eco6`` was reached
from ``eco3`` by rounds whose scripts changed after ``eco3`` was made (eco4 to eco6 above). A
repeat of the committed chain from the routed ``base``, at commit 36fd7d1 in a folder of its own,
gave a first round whose ``6_final.def`` equals ev-r6's ``eco`` byte for byte (301 cells changed,
552 nets routed again, the same slack in the session); its session then stopped on its own
script, which had been edited while it ran, and it was not taken further.
