Final partition run and post-route repair
=========================================

Run sf-r3 is the partition's final layout, in ``build/stub_finder``. It was built from synthesis
with the scripts of sf-r2 (:doc:`sf-r2-bands`) and came out identical to it, so its routed
database (variant ``base``) missed sign-off by the same small amounts: setup by 0.089 ns on 4
endpoints, hold by 0.030 ns on 5, 11 pins over their capacitance limit and 3 clock pins over
150 ps of slew at the typical corner.

These are repaired on the routed database by ``make stub_finder-eco`` (``eco.tcl``). The stage
reads a routed variant with sign-off's parasitics for the slow, fast and typical corners, repairs
it and writes a new variant, whose folder then holds the whole set of final files. It works as
follows.

- Global routing resumes from the guides in the database (``global_route -start_incremental``)
  and estimates each net that repair changes, while every other net keeps the extracted
  parasitics.
- Each register clock pin over 0.17 ns of slew at the slow corner gets an sg13g2_buf_8 of its own
  beside it. This keeps it under 150 ps at the typical corner and adds about 0.1 ns to its
  latency.
- repair_design (20% slew and 40% capacitance margin) and repair_timing (setup margin 0.1 ns,
  hold margin 0.08 ns) follow, then legalization.
- Every net on a new, resized or moved cell loses its wires, global routing ends, and detailed
  routing, antenna repair (up to three rounds) and fill follow. ``do-6_report`` and ``do-gds``
  then write the final files.

A first round with smaller margins (10% slew, 20% capacitance, 0.02 ns setup and 0.05 ns hold,
variant ``eco1``) left two nets from band A to band C over their capacitance limit and one setup
and one hold endpoint short. Such nets run through a side margin, which has no rows for a
repeater, and came back longer than global routing had estimated. The round was repeated from
``base`` with the larger margins (variant ``eco``), which left one pin 0.5 fF over its limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_chip[0].u_ring.g_close[1].slot_valid$_DFF_PN0_/Q 300.5 fF (at most 300)

A second round on a repaired database stops in repair_design (RSZ-0074, "found route to 2 pins,
expected 3"), because the guides miss the diodes of the last antenna repair. The stage therefore
has a second mode, in which it only sizes up the drivers named in ``FINDER_ECO_SIZE_UP``. Variant
``eco2`` sized that flop up to sg13g2_sdfrbpq_2 (0.6 pF limit), which moved 2 cells and routed 8
nets again::

    FINDER_ECO_SIZE_UP='g_chip[0].u_ring.g_close[1].slot_valid$_DFF_PN0_' \
      make stub_finder-eco FINDER_ECO_FROM=eco FINDER_ECO_VARIANT=eco2 \
      FINDER_ECO_SPEF=build/stub_finder/so_eco/parasitics

.. list-table:: Sign-off timing of each variant
   :header-rows: 1

   * - variant
     - setup, slow (ns)
     - hold, fast (ns)
     - capacitance pins over
     - clock pins over 150 ps
     - std-cell area (um2)
   * - base
     - -0.089 (4 endpoints)
     - -0.030 (5 endpoints)
     - 11
     - 3
     - 293,706
   * - eco1
     - -0.059 (1 endpoint)
     - -0.016 (1 endpoint)
     - 2
     - 0
     - 294,786
   * - eco
     - +0.015
     - +0.002
     - 1
     - 0
     - 296,067
   * - eco2
     - +0.014
     - +0.002
     - 0
     - 0
     - 296,068

The round that made ``eco`` inserted 3 clock buffers, 51 buffers in 122 nets for capacitance and
fanout, 2 setup buffers and hold buffers for 67 endpoints, and resized 3 cells. Hold repair stopped
at +0.053 ns against its 0.08 ns margin (RSZ-0064). 421 cells changed and 714 nets were routed
again, and two rounds of antenna repair added 25 diodes. It took 15 minutes on 4 threads.
Detailed routing ended with no violation in every round.

The worst setup path of ``eco2`` is the reset recovery of ``u_control.phase[0]`` (+0.014 ns). The
SRAMs are clocked 0.73 and 0.80 ns (chip 0) and 0.92 and 0.91 ns (chip 1) ahead of the registers'
mean arrival of 2.047 ns at the slow corner. ``A_DIN`` hold has +0.33 ns at the slow corner and
+0.10 ns at the fast one, and the read path from ``B_CLK`` has 2.6 ns of setup slack.

.. list-table:: Area of ``eco2``
   :header-rows: 1

   * - figure
     - value
   * - standard cells without fill (19,896, 118 antenna diodes among them)
     - 296,068 um2
   * - standard cells with fill and decap
     - 531,039 um2
   * - core less SRAMs and their 8 um halos
     - 572,809 um2
   * - utilization of the core less SRAMs and halos
     - 51.7%

A whole sign-off run on ``eco2`` passes 28 checks, drc, lvs, antenna, routing, gatesim and ir
among them (power 15.5 mW, 1,060,900 um of signal wire). Only ``record`` fails, because
``runs/signoff.csv`` has no row for the partition yet. The partition's CI targets pass on a run
in ``build/sf_ci``, whose placement took 3 minutes 23 seconds on 6 threads. The floorplan check
reads 50.5% there (266,091 um2 of cells over 526,636 um2 of rows outside the keep-outs). The
stricter copy of the kit's antenna deck that ``signoff help closing`` gives reports no marker on
the GDS of ``eco2`` (4 minutes, ``build/sf_antenna``).

.. image:: pictures/stub_finder_r3_routed.png
   :width: 240
