Scan enable in the flow constraints
===================================

The first placement of the partition (run sf-p1) failed on every path from ``scan_en``::

    g_chip[1].u_ring.g_forward_buffer[1].g_slot[5].u_forward_gate.u_cell/SCE (sg13g2_slgcp_1)  7.88  10.86  -2.97 (VIOLATED)

The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair, and it reaches
2,346 flops and clock gates behind a 5.0 ns outside budget at the core period. ``scan_en`` moves
only in scan, at 40 ns. Run sf-p2 added a multicycle of 4 for setup and 3 for hold from
``scan_en`` to the flow's own SDC. Because an exception inside one clock needs a proof or a bench
assertion, the multicycle was later replaced by an outside delay of 0 for ``scan_en`` in the
flow's SDC alone, which builds the same buffer tree without an exception (run sf-p9). The sign-off mode files hold ``scan_en`` at 0 by case analysis in
func and bypass and time it at 40 ns in scan, so they are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - sf-p1
     - -2.97
     - -3215.8
     - scan_en to the clock gates' SCE
   * - sf-p2
     - 0.00 (+0.47)
     - 0.00
     - u_control.close_set to u_correlator.east_out_address
   * - sf-p9
     - 0.00 (+0.57)
     - 0.00
     - no exception on scan_en, CLUSTERS = 4 on 790 x 1300 um

