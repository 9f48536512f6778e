Top routing
===========

The top was taken from placement to detailed routing on the planned 3320 x 1590 um die with the
routed partition's views (run sf-r1, abstract written one corner a session). Three runs were
needed before global routing fit: ev-r1 on the floorplan of ev-p4 with scan, the new clock tree
and the row strip, ev-r2 with the channels' lower 600 um opened for placement, and ev-r3 with the
channels closed again and the placer's routability mode on.

Floorplan and scan
------------------

The partitions now stand at y = 249.48 um, four rows below the core's top edge, and the TopMetal2
pairs are 5 um wide at a 60 um pitch so that one pair lies over those rows. Without that pair
pdngen stopped::

    [WARNING PDN-0178] Remaining channel (20.1600, 1552.7600) - (3300.0000, 1565.1400) on TopMetal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Every register but the 11 on ``clk_ref`` (the PLL control registers and the lock synchronizer
behind ``pll_lock``) is swapped for ``sg13g2_sdfrbpq_1`` ahead of the power grid, and the chains
are stitched after global placement. The axi registers are on their own tree, so chain 0 reaches
them through the lockup latch ``scan_lockup_0`` (``sg13g2_dllrq_1`` with ``RESET_B`` tied high),
clocked on the low phase of the core clock.

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in to partition
     - partition flops
     - top flops
     - length
     - ends at
   * - 0
     - u_finder0 chain 0
     - 956
     - 175 core, latch, 502 axi
     - 1,633 and the latch
     - axi register
   * - 1, 3, 5, 7
     - u_finder0 to u_finder3 chain 1
     - 955
     - 677 (676 for chain 7)
     - 1,632 (1,631)
     - core register
   * - 2, 4, 6
     - u_finder1 to u_finder3 chain 0
     - 956
     - 677
     - 1,633
     - core register

The top's flops are dealt out west to east, so each chain runs under the partition it starts in
and ends on the south edge at its ``scan_out`` buffer. The partition's chain lengths are those of
its own stitching, the same in sf-r1 and in the final partition. Traced through the repair and
hold buffers in ev-r3's global-route database, every chain runs from its partition's
``scan_out`` pin through the listed number of top flops to its own ``scan_out`` port.

Clock tree
----------

The three clock multiplexers are fixed beside the PLL's ring, level with ``clk_out``. In ev-p4
the placer had put the test multiplexer in the middle of the die, 1.5 mm from the bypass
multiplexer on an unbuffered net. The partitions' clock pins hang on a buffered trunk of their
own along the top of the strip (``clk_trunk_*``), which the tree builder never sees, and are
brought level with each other by small buffers. The core tree is then held back by buffers at
its root until its registers' mean arrival meets the pins' arrival plus the partition view's
``min_clock_tree_path`` (1.43 ns slow). The port arcs of sf-r1's view are close to that figure.
Its stub outputs switch 2.10 ns after the pin at the slow corner and its inputs hold 0.75 ns,
while ``max_clock_tree_path`` is 2.71 ns. The axi divider is clocked from the point of the tree
that brings the axi registers nearest the core registers::

    [INFO FLW-0937] partition pins 2.14/2.12/2.12/2.16 ns, partition tree 1.43 ns, core registers 3.85 ns after 12 delay stages, axi registers 3.83 ns with the divider on clknet_3_0_0_clk_core_regs (slow)

The gated branches were the main skew. Flat synthesis gives one clock gate to each enable, and
the merger's input, work and queue gates drive 416 to 453 registers each along the strip, whose
trees came out 1.5 to 2.5 ns after the ungated registers (3.3 to 6.8 ns against 3.5 ns). Each
gate with more than 48 registers is now cloned along x before the tree is built, which put the
gated registers within 3.0 to 4.8 ns. Moving the late gates up the built tree was tried on a
copy and made every branch later, so it is not in the flow.

With both corners loaded, the divided clock takes the slow corner's latency up to the divider at
the fast corner too, and the flow showed hold misses of 2 to 3 ns on paths from the core into the
axi registers and on the axi ports, which it could not repair::

    final |       0 |      86 |            0 |    +1.7% |  -3.048 | -449.676 | u_axi_registers.commit_block[72]$_DFFE_PN0P_/D

The flow therefore leaves their hold to sign-off, by ``set_false_path -hold`` in its own session
only (``cts.tcl``).

Placement and global routing
----------------------------

With scan flops the top's cells take about 500,000 um2 at placement and 590,000 um2 after the
tree and repair, about 75% of the strip. The placer spilled some 280 cells into the rows above
the partitions and about 600 into the channels, whose nets then crossed the partitions where
only TopMetal1 is free. Those cells are moved back to the strip after global placement, and the
``scan_en`` net, which the functional constraints hold at 0 so that repair_design left all 5,550
of its pins on the port, is buffered with the case lifted for that step.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - overflow after 20 iterations
     - where
   * - ev-r1
     - density 0.66, no routability mode, channels closed, Metal3 held back by 0.25
     - 1,613
     - strip, x 2400 to 2600, horizontal
   * - ev-r2
     - lower 600 um of each channel open
     - 33,307
     - channels, upright layers
   * - ev-r3
     - density 0.66 with routability mode, channels closed
     - 161 (after 25)
     - strip, x 2400 to 2600, horizontal

The overflow of ev-r1 sits where the block builder (about 90,000 um2 at 94% of its bins) meets
the stub bus of u_finder3. The routability mode spread it to 76%.

The rest of the overflow came from the clock nets. The tree's nets carry a double-spaced rule,
and global routing took it off one congested clock net after another, each time starting its
30 overflow iterations again, for over 30 minutes in ev-r3. With the rule taken off every clock
net ahead of global routing, ev-r3 routed globally in 22 seconds without overflow::

    Metal2          120772         58431           48.38%             0 /  0 /  0
    Metal3          258111        118650           45.97%             0 /  0 /  0
    Total           905172        298466           32.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2813601 um

Timing
------

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold buffers
     - std-cell area (um2)
   * - ev-p4, placement (no scan)
     - +0.39
     - 0
     - \-
     - \-
     - \-
   * - ev-r3, placement
     - -0.32
     - -0.37
     - \-
     - \-
     - 505,178
   * - ev-r3, clock tree
     - -0.02
     - \-
     - +0.01
     - 1,368
     - \-
   * - ev-r3, global route
     - -0.11
     - -0.30
     - -0.31
     - 1,368
     - 595,956
   * - ev-r3, final (extracted, final partition's views)
     - -1.01
     - -7.18
     - -0.49
     - 1,368
     - 596,016

The scan flops cost the merger's lane data about 0.4 ns at placement, which repair after the
tree recovered. Repair after the tree started from -9.07 ns on a cloned gate's enable
(``u_stub_merger.g_queue[2].u_data_gate.u_cell_clone8/GATE``). The clones share their enable
nets, which repair_design had buffered before the clones existed. The figures are the flow's
own, with both corners in one session, before extraction.

Not done or not checked
-----------------------

- ev-r3 was routed globally with ``-allow_congestion`` and without repair at global route
  (``SKIP_INCREMENTAL_REPAIR=1``), both given on the command line to reach detailed routing in
  time. Neither is needed now that global routing has no overflow, and neither is in the
  committed configuration.
- Detailed routing of ev-r3 went from 15,742 violations after its first pass to none after 27
  minutes, and two rounds of antenna repair (8, then 1 violation) routed clean again. The GDS
  merge needs ``clock_pll`` under GDS_ALLOW_EMPTY, which the make fragment now passes. The final
  figures above come from the flow's own report and were not looked into. Sign-off was not run.
- Sign-off's placement and macros checks passed on ev-r3's global-route database; grid failed
  there on 20 supply pins of the antenna diodes that global routing inserted, which the final
  report's global_connect ties.
- The tree was balanced on sf-r1's views. The final partition (eco2) has min_clock_tree_path
  0.73 ns at the slow corner against 1.43 ns, while its stub outputs switch 2.00 ns after the
  pin against 2.10 ns, so the balance target should follow the port arcs rather than either
  clock-tree figure.
- Scan shift was not simulated, and the lockup latch and the chains were not checked by a
  timing run in scan mode.

.. image:: pictures/event_builder_r3_routed.png
   :width: 640
