Partition on the 52% outline
============================

Run sf-r4 builds the partition from synthesis on its 52% outline, 790 um by 1,281.10 um, five
cell rows of band C less than sf-r3 (:doc:`sf-r3-eco`), in ``build/stub_finder``. It also carries
the new port budgets (``constraints/stub_finder_budgets.tcl``): ``fc_resync`` has 6.3 ns outside
and 1.767 ns inside in func and bypass, and every port has 20 ns each side in scan. The register
that takes ``fc_resync`` is placed below its pin after global placement. The stages are those of
``make stub_finder-signed``, at 8 threads.

Placement
---------

The first placement on the new outline missed by 14.87 ns after legalization, and repair after
the tree stopped at -2.19 ns on 60 endpoints in the rings' slot counters. The run was stopped in
global routing. The path ran from ``u_control.phase`` through buffers that sat 1,000 um away from
both their driver and their loads::

    _21692_ -> place4481/A (724,8)
      place4481 -> rebuffer5542/A (721,1047)
    _17821_ -> place4262/A (767,8)

The buffers that timing-driven global placement keeps from its repair belong to no band, so the
placer keeps them out of every fence, and the only free rows are the inset strips along the
core's edges. The same happened at 1,300 um, where it cost less. Two placements were made to rule
out the other changes: the old outline with the new budgets was clean after legalization, and the
new outline with the old budgets missed by 9.74 ns. Taking the five rows out of bands A and B
instead of band C missed by 9.61 ns.

``placed.tcl`` now moves each such cell, 1,330 of them, to the middle of the fenced cells and ports
on its nets before the fences are dropped, and legalization settles them.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS after legalization (ns)
     - WNS after repair at the tree (ns)
   * - 1,300 um (sf-r3)
     - 0.00
     - +0.33
   * - 1,281.10 um, strays left in the inset strips
     - -14.87
     - -2.19 (60 endpoints)
   * - 1,281.10 um, strays moved back
     - -1.07
     - +0.018

Routing and repair
------------------

Global routing had no overflow (Metal3 57% used), and its repair left +0.005 ns. Detailed
routing finished without violations. Sign-off's timing on the routed variant ``base`` missed setup
by 0.72 ns (68 endpoints, ``g_chip[0].u_ring.g_close[1].slot_data[8]`` to the correlator through
366 fF), recovery by 0.25 ns and hold by 0.062 ns, with 14 pins over their capacitance limit.

The first round of ``make stub_finder-eco`` (variant ``eco``) changed 176 cells and routed 350
nets again, now with the untouched cells locked during legalization, and left two SRAM write
enables over the SRAM's 0.595 ns slew limit and six pins over capacitance, five of them SRAM
outputs::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_chip[1].u_ring.g_bank[0].u_bank.u_macro/A_WEN 0.7545 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst g_chip[1].u_ring.g_bank[1].u_bank.u_macro/B_DOUT[1] 83.72 fF (at most 64)

A full second round stops on a repaired database (RSZ-0074), so the second round mends only the
pins that a session on sign-off's extraction lists (``eco_violators.tcl``, ``eco_mend.tcl``): each
SRAM output over its limit gets a buffer beside its pin, the flop sized up, the two write-enable
loads a buffer beside them. The edits come before the session reads any parasitics, since
insertion after it stops with EST-0104. Variant ``eco2`` changed 19 cells and routed 39 nets.

.. list-table::
   :header-rows: 1

   * - variant
     - setup (ns)
     - hold (ns)
     - electrical
   * - base
     - -0.721
     - -0.062
     - 14 pins over capacitance, 4 over slew
   * - eco
     - +0.036
     - +0.033
     - 6 over capacitance, 2 over slew
   * - eco2
     - +0.122
     - +0.080
     - clean

Figures are sign-off's (``--only parasitics,timing``), worst over modes and corners.

Utilization
-----------

The own utilization check counts 297,543 um2 of standard cells in eco2 against 570,757 um2 of
core outside the SRAMs and their halos, 52.13%, over the 52% limit by 0.13 points (760 um2).
After placement the figure was 46.43%, and routed ``base`` 51.58%. The two repair rounds added
3,124 um2 of buffers and hold cells, and the outline was derived from sf-r3's 296,068 um2.

Hand-off views
--------------

``make handoff-stub_finder`` builds the partition's views from eco2 into ``build/handoff/stub_finder``:
GDS, LEF abstract, netlists with and without supply pins, SPEF and Liberty at three corners (341
pins, 130 setup and 130 hold arcs, 190 clock-to-output arcs each) and the SDC of each mode with the
budget table.
