Band fences and the SRAM clock feed
===================================

Sign-off timing of the routed run sf-r1 missed setup by 2.35 ns at the slow corner on 206
endpoints::

    u_correlator.g_match[1].g_seed[2].position[2]$_DFF_P_/Q
      -> u_correlator.g_match[1].g_seed[2].group_best[0]$_DFF_PN0_/D     -2.3489 (VIOLATED)

The failing paths belong to correlator logic that the placer had put into band B and to ring
logic placed in the other chip's band. Their nets ran out to a side margin, past SRAM B0 and back,
and the same detours left 64 pins over the slew limit (3.33 ns against 2.507). The tree builder
had also balanced the SRAMs against the registers with 72 delay buffers (sg13g2_buf_16), so the
SRAMs were clocked last (2.27 to 2.63 ns) instead of ahead of the registers. Port skew failed at
0.84 ns, and ``scan_out[0]`` and ``scan_out[1]`` were driven straight from the last flop of each
chain, because the port buffers are inserted before the chains are stitched.

Run sf-r2 (``build/sf_a``) keeps the die, the pins, the SRAM placement and the routing settings of
sf-r1 and changes three things.

- ``bands.tcl`` gives every cell the band of the registers, SRAMs and output ports that it feeds,
  found backwards from them through the logic, and fences each band with an exclusive region for
  global placement. A cell that feeds several bands stays with the lowest one. The fences stop
  10 um short of the core's west, east and south edges, where the port buffers that the flow adds
  after the hook are placed. ``placed.tcl`` removes the fences again ahead of scan stitching and
  repair, so that buffers and the tree can go anywhere.
- ``cts_sram.tcl`` takes the SRAM clock pins off the clock net before the tree is built, and
  ``sram_clock.tcl`` then gives each SRAM its own sg13g2_buf_8 beside its clock pins. The buffer
  taps the tree net whose arrival comes closest to 0.8 ns ahead of the registers' mean arrival at
  the slow corner, and is moved once to a better tap after the first estimate. A lead of about
  0.8 ns is needed because ``A_DIN`` has about 1 ns of hold at the slow corner.
- ``scan_stitch.tcl`` puts an sg13g2_buf_4 between the last flop of each chain and its port.

.. list-table:: Cells by band (global placement)
   :header-rows: 1

   * - band
     - cells
     - area (um2)
     - rows (um)
   * - A (chip 0 decoder and ring)
     - 2,076
     - 37,349
     - 1014.4 to 1148.7
   * - B (chip 1 decoder and ring)
     - 2,091
     - 37,551
     - 583.5 to 717.8
   * - C (correlator, sorter, control)
     - 12,960
     - 177,173
     - 3.8 to 430.5

Sixteen cells feed more than one band. Global placement raised the target density from 0.62 to
0.76 in bands B and C and 0.75 in band A (GPL-0302), and stopped on divergence at an overflow of
0.19, reverting to its best iteration (GPL-0999). Legalization then moved cells by 5.8 um on
average and by 45 um at most.
The SRAM leads after the tree, with placement parasitics, were 0.72 and 0.71 ns for chip 0 and
0.80 and 0.77 ns for chip 1. Band A has no tree net early enough nearby, so its two buffers tap
trunk nets whose drivers sit in bands B and C, and their wires pass a side margin.

Global routing had no overflow, with less demand on Metal2 than in sf-r1::

    Metal2          167821         44803           26.70%             0 /  0 /  0
    Metal3           97635         52225           53.49%             0 /  0 /  0
    Metal4          169293         16622            9.82%             0 /  0 /  0
    Metal5          167595         31189           18.61%             0 /  0 /  0

Detailed routing converged to no violation. The flow inserted 93 antenna diodes, 74 after global
routing and 19 after detailed routing.

.. list-table:: sf-r1 and sf-r2
   :header-rows: 1

   * - figure
     - sf-r1
     - sf-r2
   * - setup after the tree (ns)
     - +0.05
     - +0.33
   * - setup at global route (ns)
     - -0.185
     - +0.03
   * - Metal2 demand at global route
     - 55,890
     - 44,803
   * - sign-off setup, slow corner (ns)
     - -2.349 (206 endpoints)
     - -0.089 (4 endpoints)
   * - sign-off hold, fast corner (ns)
     - -0.041 (5 endpoints)
     - -0.030 (5 endpoints)
   * - slew violations
     - 64
     - 0
   * - capacitance violations, slow corner
     - 0
     - 11
   * - port skew, slow corner (ns)
     - 0.84
     - within 0.5
   * - clock pins over 150 ps at typical
     - 3
     - 3
   * - std-cell area, routed (um2)
     - 299,088
     - 293,706

What sf-r2 still misses at sign-off (``--only corners,parasitics,slack,clocks,electrical``)::

    fail recovery/func/slow_1p08V_125C: -0.048386 ns, rst_n to u_control.phase[2]$_DFF_PN0_/RESET_B; 2 of 1099 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.088909 ns, g_chip[0].u_ring.g_close[1].slot_data[10]$_DFF_P_/Q to u_correlator.chip_a_east_valid[1]$_DFF_PN0_/D; 4 of 4013 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.030021 ns, g_chip[0].u_decoder.held_bits[12]$_DFF_P_/Q to g_chip[0].u_ring.write_data[0]$_DFF_P_/SCD; 5 of 4013 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst g_chip[0].u_ring.g_close[1].slot_data[1]$_DFF_P_/Q 339.5 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 2 pins over; worst g_chip[0].u_ring.g_bank[1].u_bank.u_macro/B_DOUT[5] 74.51 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 217.87 ps (at most 150), u_control.stub_strobe$_DFF_PN0_/CLK; 3 of 1911 pins over

The capacitance misses are the close slots of chip 0, which feed the correlator in band C from
band A through a side margin. The three clock pins belong to the three registers that hang on one
trunk net of the tree
(``clknet_3_6_0_clk_regs``, an sg13g2_buf_16 in band B that reaches band C past SRAM B0, about
1 mm of wire). These are left to the post-route repair of the final run (:doc:`sf-r3-eco`).

The sign-off layout checks ran only on a repaired copy of sf-r2 (variant ``eco`` in
``build/sf_a``, made with the first round's margins of :doc:`sf-r3-eco`), where placement, macros,
grid, routing, antenna, drc and lvs pass. Gate-level simulation was not run on sf-r2.

.. image:: pictures/stub_finder_r2_routed.png
   :width: 240
