Spare cells, partition output loads and run cand-1
==================================================

The partition and the top gained spare cell clusters (plan, Spare cells), each partition output
was constrained with the load that release 1.1's top puts on it and its buffer sized for that load
(integration notes, Output loads), and every post-route round of the partition gives a far-driven
SRAM input a diode on the net at its pin. Run cand-1 is ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 30292a5 with ``build/`` empty, started at 01:47 and ended at 03:12
with ``signoff: 12 passed, 9 failed``. It is not a release. This record gives its failures, the
fixes, the runs that tested them (fixtop, nospare, nosp) and what is still open.

Partition
---------

The partition's flow, its post-route rounds, the scan shift, the stricter antenna deck and the new
SRAM diode check passed. Sign-off failed one item, capacitance at the slow corner in all three
modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_chip[0].u_ring.g_close[0].slot_valid$_DFF_PN0_/Q 308.2 fF (at most 300)

The net has two loads and is long. On the extraction of the first round it carried 295.4 fF, under
the limit, so the mending round did not list it, and the mending round's routing took it to
308.2 fF. A mending round now also lists every net within 5% of its capacitance limit
(``flow/common/eco_violators.tcl``). Repeated on cand-1's first round (variant eco2b in run
fixtop), the round listed that pin and three more, and sign-off passed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-3)
     - cand-1, eco2
     - fixtop, eco2b
   * - sign-off
     - PASS, release bars
     - FAIL, capacitance 308.2 fF
     - PASS, 30 checks (not under the release bars)
   * - setup, hold
     - +0.085 ns, +0.081 ns
     - +0.094 ns, +0.037 ns
     - +0.093 ns, +0.037 ns
   * - cell area
     - 298,860 um2
     - 303,827 um2
     - 303,840 um2
   * - power
     - 15.73 mW
     - 15.66 mW
     - 15.66 mW
   * - far-driven SRAM inputs with a diode at the pin (``make checks-sram-diodes``)
     - 122 of 151
     - 144 of 144
     - 144 of 144

Hold is 44 ps below release 1.1's. The worst path runs from ``east_in_address[21]`` through its
input buffer and a ``sg13g2_nor4_1`` to ``u_correlator.east_import_valid[2]``, whose clock arrives
0.12 ns after the registers' mean, from which the input budget counts. The mending round found only
three endpoints under its 80 ps hold margin on the first round's extraction, and this was not
among them. It is not traced further.

Top
---

The top stopped in the clock tree step::

    [ERROR ODB-0440] Attempt to connect iterm clk_axi_out_driver/A to a null net

``clk_axi_out`` is driven from the nearest leaf of the register file's tree with room below the
fanout limit of 8, and in this placement every one of those leaves held 8 pins. The driver now
hangs on a copy of the nearest leaf buffer on that leaf's parent net, so that the forwarded edge
passes the same cells as the registers' edges (``flow/event_builder/cts.tcl``). The step then
passed on cand-1's placement, and on the placement without spares too, so the spares are not the
cause.

With that fix, global routing of the top failed (run fixtop)::

    Total          1042291        346085           33.20%             5 /  3 / 1854
    [ERROR GRT-0116] Global routing finished with congestion.

Release 1.1's top routed with no overflow at 27.09% usage and 2.65 m of wire, against 3.17 m here.
The first overflow is around the PLL, where two spare clusters stand in the rows between the PLL's
keep-out and ``u_finder0``, among the register file. Taking out those two clusters after the tree
left 337 overflows (run nospare), so the placement around them is congested in its own right.
Two more placements separate the causes:

.. list-table::
   :header-rows: 1

   * - run
     - partition view
     - spares
     - overflow
     - usage, wire
   * - rel-3 (base)
     - release 1.1
     - none
     - 0
     - 27.09%, 2.65 m
   * - p1-grt
     - release 1.1
     - 64 clusters
     - 0
     - 28.75%, 2.81 m
   * - nosp
     - cand-1
     - none
     - 809
     - 31.66%, 3.04 m
   * - fixtop
     - cand-1
     - 64 clusters
     - 1,854
     - 33.20%, 3.17 m

The congestion comes with the new partition view, and the spares add to it. Run p1-grt is the
top's flow to the tree at 4 threads on release 1.1's floorplan and view, with spares, then its
global routing. Two more probes, both with spares at 8 threads, take the view apart:

.. list-table::
   :header-rows: 1

   * - run
     - LEF
     - Liberty
     - partition clock latency
     - overflow
     - usage, wire
   * - libx
     - release 1.1
     - cand-1
     - cand-1, 1.740 ns
     - 1,854
     - 33.20%, 3.17 m
   * - latx
     - release 1.1
     - release 1.1
     - cand-1, 1.740 ns
     - 54
     - 29.17%, 2.84 m

Run libx gave fixtop's result exactly, so the antenna values of the LEF play no part. The
partition's mean register latency fell from 1.838 ns to 1.740 ns, and the top's tree balances to
it with more delay stages at its root beside the PLL (17 in latx against 13 in rel-3 for the axi
scan input), which alone gave 54 overflows. The new Liberty, whose output arcs now come from the
sized drivers, gives the rest through the top's timing-driven placement and repair. No fix was
tried.

Verification
------------

The bench answers the rel-3 survivors (`mutants.rst <mutants.rst>`_). Run pendtest showed that a
failing bench run stops sign-off's coverage check (``ERROR coverage``), which is why the run that
finds the counting fault is kept out of sign-off's bench. CI on commit 2cfdfbe ended with ``ci: 18
passed, 0 failed, 1 open`` (the open step is ``resync-cut``), with the top's draw at 30 of 30 and 19
of 20, and the partition's draw, run apart on the same commit, at 28 of 30 and 20 of 20.

Not run
-------

The top was not laid out, so its sign-off, the own checks on the final layouts, the top's scan
shift, its stricter antenna deck and the hand-off were not run with spares and the new partition
outputs. The spare check ran on placed databases only. The partition was not run under the release
bars after the capacitance fix.
