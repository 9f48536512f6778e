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
