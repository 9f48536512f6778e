Runs cand-3 and cand-4: the final partition, and the record for the release run
===============================================================================

Run cand-3 is ``make signoff`` (without the release bars) from a clean checkout of commit 1cd06b7
with ``build/`` empty, on a new machine, started at 11:44 (UTC, 23 December 2026). Its purpose was
to lay out the code of the release from the RTL and renew ``runs/signoff.csv`` from that layout,
since the record check holds cell area to 2% of the recorded figure and the spare cells and the
partition's hold share put the partition 3.4% over release 1.1's. Its partition failed sign-off on
one clock pin's slew. Run cand-4 is the fix: commit 449f264, the partition's two post-route rounds
on cand-3's routed base (the change is in the first round, so the stages before it are the same),
its sign-off with ``--record``, and the top from the RTL on that partition's views.

Sign-off's lock comparison did not apply in either run, because the checkouts lay outside the
project's work folder, where sign-off finds no lock beside them. The release run must be made from a
checkout in the work folder.

Run cand-3
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - simulations: four-state and its fault, merger-wait, bench-fault, secded, wrap
     - PASS (wrap 68 min)
   * - resync-cut
     - OPEN, listed in ``signoff/pending`` (``COUNT_6_3`` reads 12 where the model allows 11)
   * - stub_finder-signed
     - PASS in 51 min
   * - signoff-stub_finder
     - FAIL on clocks and record, 27 items passed
   * - scan-shift-stub_finder, checks-antenna-stub_finder, checks-sram-diodes
     - PASS (no antenna item; 144 of 144 far-driven SRAM inputs with a diode at the pin)
   * - event_builder-abstract
     - PASS
   * - event_builder-signed
     - stopped at 14:23 in the fourth post-route round (eco4), to give the machine to cand-4's top

The partition's figures at sign-off: setup +0.11484 ns, hold +0.10065 ns, 311,570 um2 of cells,
15.89 mW, 1.1005 m of wire. The two failures::

    fail slew/func/typ_1p20V_25C: 153.84 ps (at most 150), g_chip[0].u_ring.event_overflow$_DFF_PN0_/CLK; 1 of 1911 pins over
    fail cell_area_um2: 3.1157e+05, recorded as 2.9886e+05 (within 5.98e+03)

The first post-route round gives each register clock pin over 0.17 ns of slew at the slow corner
a buffer halfway between its leaf net's driver and the register. ``event_overflow`` of chip 0's
ring stands at (298.5, 1010.9) um, between the SRAMs of chip 0's banks 0 and 1, and hangs on
``clknet_3_5_0_clk_regs``, whose ``sg13g2_buf_16`` stands at (464.2, 602.9) um, below the SRAM of
chip 1's bank 1. The halfway point, (381, 807) um, lies on that SRAM (y from 706.9 to 843.8 um),
which spans the partition's width from x = 43.7 to 746.5 um like each of the four. The legalizer
put the buffer at (381.1, 676.6) um, on the driver's side, so it drove 0.168 pF of wire across
two SRAMs by itself: 97.6 ps at its output and 153.8 ps at the register at the typical corner
(sign-off's extraction). For ``u_control.phase[1]``, whose halfway point also lies on an SRAM, the
legalizer happened to choose the register's side, and that pin passed.

From commit 449f264 a wire whose halfway point falls on a macro gets two buffers, one 8 um clear of
the first macro that the straight line from driver to register crosses and one 8 um clear of the
last (``clock_slew_points`` in ``flow/stub_finder/eco.tcl``). On cand-3's routed base the round
finds five pins, as before, and gives four of them two buffers (``event_overflow`` and
``read_enable[0]`` of chip 0's ring, ``u_control.phase[0]`` and ``[1]``) and ``u_control.pending``
one.

The top of cand-3, on cand-3's partition, routed globally without overflow (27.90% usage, 2.724 m);
fast-corner hold repair after the tree put in 1,017 and then 208 delay cells.

Run cand-4: the partition
-------------------------

``signoff run signoff/stub_finder.toml --record`` on the signed variant (eco2): SIGNOFF PASS, 28
checks, none failed. The worst clock pin slew is 63.5 ps at the typical corner (``g_chip[1].u_ring
.read_address[0]``). The scan shift, the stricter antenna deck (no item), the SRAM diode check (144
of 144) and the routed picture with the 35 spare clusters (490 cells) passed, and the picture's
planted faults were refused.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-3)
     - cand-4
   * - setup, slow corner
     - +0.085 ns
     - +0.111 ns (``u_control.phase[1]`` to ``g_chip[0].u_ring.slot_count[44]``)
   * - hold, fast corner
     - +0.081 ns
     - +0.103 ns (``g_chip[1].u_ring.read_address[0]`` to its SRAM's ``B_ADDR[0]``)
   * - cell area, spares included
     - 298,860 um2
     - 311,494 um2
   * - power on the workload
     - 15.73 mW
     - 15.97 mW
   * - wire
     - 1.086 m
     - 1.101 m

These figures are now the partition's rows of ``runs/signoff.csv``. The routed partition with its
spare clusters marked is `stub_finder_cand4_routed_spares.png <pictures/stub_finder_cand4_routed_spares.png>`_.

Run cand-4: the top
-------------------

The top was laid out from the RTL on cand-4's partition views, at the thread counts of ``make
signoff``. Fast-corner hold repair after the tree put in 559 and then 598 delay cells, and global
routing ended with no overflow (27.65% usage, 2.706 m). The flow's own report, which loads three
corners, read setup and hold after each round as follows (not sign-off's figures):

.. list-table::
   :header-rows: 1

   * - variant
     - round
     - setup (ns)
     - hold (ns)
   * - base
     - routed
     - -0.817
     - +0.074
   * - eco
     - func, slow corner
     - -0.159
     - +0.065
   * - eco2
     - hold, fast corner
     - -0.161
     - +0.206
   * - eco3
     - hold in scan
     - -0.166
     - +0.206
   * - eco4
     - mending
     - +0.377
     - +0.208
   * - eco5
     - mending
     - +0.424
     - +0.208

The sixth round (eco6) found no pin left to mend and no partition output net to space, changed no
cell, and stopped in ``flow/common/eco_route.tcl`` on the list of nets to route again, which only a
change had set (``can't read "touched"``). The top was therefore not signed off in this run, and
its rows of ``runs/signoff.csv`` are still release 1.1's. Commit b49de2d starts that list empty; the
sixth round run again on cand-4's eco5 with it ended normally ("0 cells changed, 0 nets to route
again", 6_final.odb and GDS written), and the seventh round on its extraction ended normally too (two
pins and nets mended, one clock load of ``u_stub_merger.u_work_gate``'s clone 7 buffered beside it,
3 cells changed). The top's sign-off of that layout was not run in this session.

The top at sign-off
-------------------

In the session after, ``signoff run signoff/event_builder.toml -j 12 --record`` on cand-4's eco7
layout (in the clone of b49de2d that ran eco6 and eco7, outside the project's folder, so that the
lock was not compared) gave SIGNOFF PASS with 29 checks, DRC ending last
(1,824 s)::

    PASS  slack        63 of 63 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1824 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6.1337e+05 wire_length_um=2.1568e+06 power_mw=95.598 period_ns=24.95 setup_slack_ns=0.099065 hold_slack_ns=0.020828 timed_endpoints=56326 exceptions=20 excepted_endpoints=60 max_delays_ns=8
    SIGNOFF PASS event_builder: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Those figures are now the top's rows of ``runs/signoff.csv`` (commit 231eed6). Setup is +0.099 ns,
30 ps above release 1.1's; hold is +0.021 ns, 11 ps below. The worst hold check is a removal
check in scan at the fast corner: ``rst_n`` through its input buffer ``input331`` (sg13g2_buf_1)
to ``u_clock_reset.u_lock_sync.stage1``, against an input delay whose reference register sits on a
gated leaf of ``u_block_builder`` 1.755 ns down the tree. (Correction, run rel-5: this removal check is the first path of sign-off's hold report, at
+0.070 ns, not the worst. The worst, +0.021 ns, is a hold check in scan at the fast corner from
``u_register_bridge.applied_second[0]`` to ``u_axi_registers.commit_block[17]``, traced in
`rel-5-release.rst <rel-5-release.rst>`_.) Cell area is 613,369 um2 (1.5% over
release 1.1's 604,257 with the 896 spare cells in), wire 2.157 m and power 95.60 mW. The mutation
draw leaves one control survivor, 101 (``cluster_ring.sv:246``, ``readback_load[2]`` inverted in
``u_finder0``'s slot-2 close gate), which ``make mutant-proofs`` proves equivalent. ``make
checks-antenna-event_builder`` on its GDS: ``0 items on 0 gates, 0 gates over the bar``. The own
checks (``make checks``) and the scan shift were not run on this layout.

Pictures
--------

Drawn by ``make pictures-stub_finder`` and ``make pictures-event_builder`` (``scripts/spare_picture.sh``)
from each layout's final GDS, with the spare clusters marked in cyan:
cand-3's partition, which failed on the clock pin's slew,
`stub_finder_cand3_routed_spares.png <pictures/stub_finder_cand3_routed_spares.png>`_ (35 clusters,
490 cells), and cand-4's top after the seventh round, which was not signed off,
`event_builder_cand4_eco7_routed_spares.png <pictures/event_builder_cand4_eco7_routed_spares.png>`_
(64 clusters, 896 cells). They were drawn after each run, from its build folder.
