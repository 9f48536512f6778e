Top placement on the planned outline
====================================

With the partition at 790 x 1300 um (run sf-p9 settings), the top floorplans on the planned
3320 x 1590 um die with no change to its scripts. The partitions stand at y = 264.60 um with
39.92 um channels, the PLL at (50.40, 41.58) um inside its 30 um ring, and each ``fe*_data`` port
above its partition's link pins. The partition is read through its abstract, written from its
clock-tree database one corner a session.

Run ev-p3 placed the top with the stub merger as it stood during its rework and missed setup by
1.11 ns. Run ev-p4 placed it with the reworked merger: its stub bus input register feeds only
register inputs, the block accounting moves to a new count stage paid for by a shorter header
countdown, and the lane fill, still one stage, picks candidates by one-hot heads and rank bounds
on sorted prefixes instead of adders::

    worst slack max 0.39
    wns max 0.00
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - ev-p1
     - 3320 x 2000 (trial)
     - -3.70
     - -226.5
     - merger queue head to lane data, about 30 gates
   * - ev-p3
     - 3320 x 1590
     - -1.11
     - -58.1
     - merger during its rework
   * - ev-p4
     - 3320 x 1590
     - 0.00 (+0.39)
     - 0.00
     - setup met on every endpoint

Before the tree the fast corner shows -0.54 ns of hold from the partitions' stub outputs into the
merger, because the abstract's clock-to-output includes the partition's own clock latency, which
the top's ideal clock does not yet balance. The clock tree, which must be balanced to the
partitions' latency from their timing views, was not run on ev-p4. The earlier clock-tree trials
on this outline (ev-c5, ev-c6) put hold buffers for the link inputs in the north margin, which has
no rows.

Global routing of ev-p3's placement had no overflow (2.15 m of wire), and routed the PLL's nets
through their openings in the keep-out ring. ``signoff run --early`` passed on the placed
database and on the netlist.

.. image:: pictures/event_builder_p4_placed.png
   :width: 480
