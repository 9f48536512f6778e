Partition routing
=================

The first global route of the partition on the 790 x 1300 um outline (run sf-r0, from the clock
tree database of the sf-p9 settings) failed::

    Metal2           54876         33540           61.12%             0 /  3 / 777
    Metal4          136189         36369           26.70%             1 /  5 / 2979
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map puts nearly all of the overflow in gcells of zero capacity on the upright
layers over the SRAMs. The SRAMs block Metal1 to Metal4 and Metal5 runs east and west, so the two
side margins (38.9 um each) are the only path between bands. About 300 nets cross SRAM B0 and 150
cross A0 and B1, where the plan counted on the decoded clusters and the links. Three things cut
the margins' upright capacity: the Metal2 adjustment of 0.65 and the Metal4 adjustment of 0.15,
which also applied in the margins although they hold no cells, and the rows left in the margins,
whose rail via stacks under the TopMetal1 straps took about six Metal2 and six Metal4 tracks per
strap. The SRAM pins, the Metal5 stripes over the SRAMs and the tracks were checked and are not
the cause.

The rows beside each SRAM are now removed (``rows.tcl``) and Metal2 and Metal4 keep their full
capacity (``global_route.tcl``). Trials with 0.3 and 0.15 on Metal2 still overflowed by about
2,800. Run sf-r1 then routed globally with no overflow, and detailed routing converged to no
violation after six passes (18 minutes on six threads).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC (router)
   * - sf-r0
     - global route
     - \-
     - \-
     - \-
     - 3,862
     - \-
   * - sf-r1
     - clock tree
     - +0.05
     - 0
     - +0.03
     - \-
     - \-
   * - sf-r1
     - global route
     - -0.185
     - -2.56
     - -0.010
     - 0
     - \-
   * - sf-r1
     - final, slow corner
     - -1.59
     - -25.48
     - +0.08
     - \-
     - 0
   * - sf-r1
     - final, fast corner
     - +1.74
     - 0
     - -0.03
     - \-
     - 0

Setup fails after extraction on 103 endpoints. The worst paths are correlator logic that the
placer put in band B, whose nets detour through a margin past SRAM B0 (0.16 to 0.20 pF, about
900 um of wire), and 46 of the failing endpoints are ring slot counts. 34 pins are over the slew
limit. The fix is to keep each unit in its band during global placement, and then post-route
repair. Hold misses at the fast corner are on scan inputs and neighbour outputs.

Not run: the kit's KLayout DRC and LVS (the DRC count is the detailed router's), the stricter
antenna deck, and sign-off. The placement of sf-r1 read the SDC from before the ``scan_en`` change
while its clock-tree hook read the new one.

.. image:: pictures/stub_finder_r1_routed.png
   :width: 240
