Partition size and CLUSTERS
===========================

The first synthesis of ``stub_finder`` with the flow's settings (flat, ``ABC_AREA = 1``,
``REMOVE_ABC_BUFFERS = 1``, ``CLUSTERS = 6``) gave far more logic than the plan's 15,000 cells
(run sf-s1)::

    39,418 cells, 8,247 of them ABC buffers; 2,286 flops, 60 clock gates, 4 SRAMs
    u_correlator 30,926 cells (73% of the logic)

The correlator compared every seed with every candidate and ranked twelve stubs by all pairs in
one cycle. On the plan's 790 x 1300 um outline this placed at 84.8% and missed setup by 1.34 ns
(run sf-c), on the width cut, the edge ranking and the neighbour offset in one cycle. The
correlator was then narrowed, which brought the RTL to 25,890 cells without buffers, and a trial
outline of 790 x 1592 um placed it at 51.4% with setup met after the tree (run sf-p7).

The first synthesis of the narrowed RTL at each permitted value of ``CLUSTERS`` (run sf-s2):

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - cells
     - without buffers
     - flops
   * - 4
     - 16,612
     - 15,235
     - 1,911
   * - 5
     - 22,163
     - 20,264
     - 2,080
   * - 6
     - 32,231
     - 25,274
     - 2,249

``CLUSTERS = 4`` is nearest 15,000 and was set as the RTL default. With it the partition placed on
the plan's outline (run sf-p8)::

    worst slack max 0.54
    PASS  utilization    50.1% (cells 264015 um2 over 526636 um2 of rows outside keep-outs), target 52%
    PASS  scan           2 chains of 956, 955 flops, 1911 of 1911 scan flops, target 2 chains
    floorplan check: all passed

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - CLUSTERS
     - utilization
     - WNS (ns)
   * - sf-c
     - 790 x 1300
     - 6, first RTL
     - 84.8%
     - -1.34
   * - sf-p7
     - 790 x 1592
     - 6, narrowed
     - 51.4%
     - -0.38 placed, 0 after the tree
   * - sf-p8
     - 790 x 1300
     - 4
     - 50.1%
     - 0 (+0.54)

The hold figure of sf-p8 before the tree (-0.47 ns at the SRAM data pins) is expected, since the
SRAM clock lead is built by the tree. With four clusters per chip a partition gives at most eight
stubs a crossing, so its eight-of-twelve selection never drops a stub. Neither the clock tree nor
routing was run on the sf-p8 outline.
