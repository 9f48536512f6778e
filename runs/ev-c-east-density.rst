East end of the strip
=====================

Run ev-c repeats ev-r5 (:doc:`ev-r5-closure`) from its floorplan, in variant ``c`` of
``build/event_builder``, at 3 threads, with one change: during global placement a partial
blockage of 85% covers the strip's east end, x 2,200 to 3,300 um and y 11.34 to 249 um
(``TOP_EAST_BLOCKAGE``, ``global_place_pre.tcl``), and ``placed.tcl`` removes it after global
placement, since the detailed placer takes it for a hard one. A first try at 65% left the east
end at 52% to 57% and the detailed placer failed on 4,916 cells inside it, because the blockage
was still there; that try stopped after global placement. The run was made from the working tree
with the two hook scripts given on the command line; the configuration now carries the same setting as ``TOP_EAST_BLOCKAGE``
(the default). It went to global routing; it was not routed in detail.

Cause
-----

In ev-r5 the strip's east end was 83% full after placement and 96% after the tree and the
fast-corner hold step, with the block builder (about 98,000 um2 of cells) packed beside the
serializer's pins, while x 1,600 to 2,000 um stayed near 50% (:doc:`ev-r5-closure`, Strip
density). The placer's density target of 0.66 bounds the average, not that corner.

Cell area over the strip's rows, 200 um bins from the west edge, read by an OpenROAD session::

    stage        0    200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400 2600 2800 3000 3200
    ev-r5 place  6%   46%  71%  74%  68%  73%  71%  68%  48%  42%  57%  71%  83%  80%  81%  75%  40%
    ev-c place   6%   53%  73%  72%  67%  69%  76%  73%  60%  57%  75%  67%  68%  67%  67%  66%  33%
    ev-r5 tree   6%   65%  83%  83%  74%  81%  87%  84%  54%  48%  68%  88%  95%  95%  96%  96%  44%
    ev-c tree    7%   68%  86%  81%  75%  77%  89%  88%  67%  65%  85%  83%  79%  83%  83%  74%  39%

Results
-------

Timing at the slow corner in func, in an OpenSTA session on each database with the flow's
constraints: after placement with ideal clocks and placement parasitics, and after global routing
with propagated clocks and global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - ev-r5
     - ev-c
   * - setup after placement, WNS / TNS (ns)
     - -0.36 / -1.47 (merger lane_data)
     - +0.41 / 0
   * - hold cells of the fast-corner step (two passes)
     - 1,013 + 425
     - 795 + 349
   * - hold cells in the database after the tree
     - 1,902
     - 1,517
   * - global route overflow
     - 0
     - 0
   * - global route wire length (um)
     - 3,029,868
     - 2,656,447
   * - global route usage, Metal3 / Metal5 / all
     - 44.5% / 27.7% / 31.6%
     - 41.2% / 21.0% / 27.1%
   * - setup at global route, WNS / TNS (ns)
     - -7.63 / -652.7 (merger ``block`` and the serializer's ``ser_data``)
     - -0.29 / -2.52 (merger ``work_left`` and ``lane_data``)
   * - hold at global route, slow corner (ns)
     - +0.06
     - +0.01

The tree step's balance in ev-c (``FLW-0937``): partition pins 2.14 to 2.17 ns, core registers
4.28 ns after 17 delay stages, axi registers 4.22 ns; the axi scan input 3.38 ns after the core's
for a target of 3.37 ns.

.. image:: pictures/event_builder_c_placed.png
   :width: 640
   :alt: event_builder after the tree and the fast hold step, run ev-c

The picture shows ev-c's database after the tree and the fast-corner hold step (``4_cts.odb``),
drawn by ``scripts/floorplan_picture.tcl`` and ``scripts/floorplan_picture.py``: the standard
cells (grey) fill the strip from the PLL (red) to the east edge without the dense east end of
ev-r5.

Not done
--------

- ev-c was not routed in detail: ev-r5's detailed routing held the machine's cores, and a top
  takes over two hours to route. The next top run builds with this setting from the floorplan on.
- The block builder still reaches 83% of its bins after the tree; the hottest bins moved to
  x 1,200 to 1,400 um (89%) and x 2,000 um (85%).
