Top placement on a trial outline
================================

The top was placed with the partition's abstract from the trial 790 x 1710 um partition, on a
trial die of 3320 x 2000 um, because that partition did not fit the planned 1590 um die height
(run ev-p1). The planned outline stopped at once::

    [ERROR IFP-0002] u_finder0 (790.000um, 1710.000um) does not fit in the core area

On the trial die, 88 endpoints of ``clk_core`` missed::

    u_stub_merger.lane_data[22]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    7.85   11.55   -3.70 (VIOLATED)

The worst paths run from the merger's queue head through the lane fill to the lane data, about 30
gates, which repair cannot recover. The stub bus of the easternmost partition reaches the merger
under the middle of the die over about 1 mm and missed by 0.80 ns. Both need a register stage in
the merger. The PLL's enable pin missed hold by 0.42 ns before the tree, as expected.

Global routing of the trial placement overflowed in the row of gcells along the partitions' south
edges, where each partition's 198 south pins on Metal4 meet the routes to the merger. The PLL's
nets were routed through their openings in the keep-out ring. Detailed routing was not run.
