Own layout and timing checks
============================

Sign-off times the top with the partition's Liberty view and judges each level alone, so it does
not see flat timing across the hierarchy, the insertion delay into the partitions, whether the
levels' budgets match, or the partition's utilization as the specification defines it. The
project's own checks cover these and the PLL's keep-out, supply and interface. Each is a make
target in ``checks.mk`` whose last line is PASS or FAIL, and each has a fault case that must make
it fail.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - target
     - scripts
     - what is judged
   * - ``checks-flat-timing``
     - ``check_flat_netlist.tcl``, ``check_flat_load.tcl``, ``check_flat_timing.tcl``,
       ``check_flat_timing.sh``
     - setup and hold slack, parasitic annotation and the partition port budgets in all four
       placements, flat, in func, bypass and scan at the slow and fast corners
   * - ``checks-insertion``
     - ``check_insertion.tcl``
     - insertion delay from ``u_pll/clk_out`` to every register and SRAM clock pin in func, at
       most 5.1 ns
   * - ``checks-utilization``
     - ``check_partition_utilization.tcl``
     - standard-cell area of the placed partition (``3_place.odb`` of its plain run) over the core
       less the SRAMs and their halos, at most 52%, as the budget is defined after placement; the
       final database's figure is printed beside it and not judged
   * - ``checks-channels``
     - ``check_top_channels.tcl``
     - partition row, channels and margins of the final top against the floorplan
   * - ``checks-pll``
     - ``check_pll_layout.tcl``, ``check_pll.sh``
     - keep-out ring, routing in and over it, supply nets and shapes, supply pins, and the timing
       of the ``pll_*`` ports and the PLL's pins in every mode and corner

``make -f Makefile -f checks.mk -j2 checks`` runs them all, two sessions at a time, in about three
minutes. ``CHECKS_TOP`` and ``CHECKS_FINDER`` name the two results folders (by default the final
runs), and ``CHECKS_TOP_ODB``, ``CHECKS_TOP_SPEF``, ``CHECKS_FINDER_ODB`` and
``CHECKS_FINDER_SPEF`` can point at single files. ``make ... checks-faults`` runs the fault cases.

Method
------

Flat timing reads both levels' final databases and SPEF files. The netlists are written from the
databases, because the flow's ``6_final.v`` leaves out the antenna diodes that its SPEF still
names, and OpenSTA then breaks the RC trees of those nets. The top's netlist is linked with the
partition's module, each level's SPEF is read (the partition's once for each of ``u_finder0`` to
``u_finder3`` with ``-path``), and then the top's SDC of the mode, with ``clock_tree_built`` set
and all clocks propagated. The partition's own SDC adds nothing here, because its mode files set
only the clock and the ``scan_en`` case, which the top's case analysis reaches through the port.
One session covers one mode and corner. Both corners read the flow's nominal extraction, with the
SDC's 5% derates on nets.

A partition's reference is the mean clock arrival at its registers, midway between early and
late, with the SRAMs left out, as in the partition's own constraints. An input meets its budget
when its latest arrival at the first cells inside is at most 5.0 ns after that reference. An
output meets it when at least 5.0 ns of the period, less the setup uncertainty, is left after its
latest arrival. The 5.0 ns budgets belong to the core period, so scan is reported but not held to
them. Drivers with no load (unread inputs, the SRAMs' unused port A outputs, the tree's dummy
loads) are not counted as unannotated.

Utilization counts every standard cell but fillers and decaps, antenna diodes included. The kit
has no tap cells. The SRAM halo is 9.015 um on the north and south sides, as in the size
derivation of the specification, and overlapping halos count once.

Results on the routed top
-------------------------

``make -k checks CHECKS_OUT=build/checks/final`` ran on the routed top of run ev-r3 and the final
partition (``eco2``), both with the flow's extracted SPEF.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ns)
     - setup TNS (ns)
     - failing
     - hold WNS (ns)
     - hold TNS (ns)
     - failing
     - partition ports over 5.0 ns
   * - func, slow
     - -1.163
     - -10.95
     - 39
     - -0.557
     - -34.70
     - 120
     - 2, 1, 0, 1
   * - func, fast
     - +2.763
     - 0
     - 0
     - -0.303
     - -26.68
     - 298
     - 0, 0, 0, 0
   * - bypass, slow
     - +7.005
     - 0
     - 0
     - -3.424
     - -38.13
     - 121
     - 1, 1, 0, 1
   * - bypass, fast
     - +7.596
     - 0
     - 0
     - -1.628
     - -28.30
     - 299
     - 0, 0, 0, 0
   * - scan, slow
     - +7.668
     - 0
     - 0
     - -1.880
     - -163.21
     - 173
     - 37 each, reported only
   * - scan, fast
     - +7.869
     - 0
     - 0
     - -1.004
     - -110.94
     - 368
     - 37 each, reported only

The port over its budget is ``fc_resync``, 5.52 to 5.68 ns after the partition's mean clock in
u_finder0, u_finder1 and u_finder3 at the slow corner (u_finder0 also leaves ``stub_strobe`` 4.72
ns outside). Every loaded driver is annotated in all six sessions.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion delay
     - PASS, 4.791 ns at most at the slow corner and 2.294 ns at the fast one, limit 5.1 ns; SRAM
       clock pins at a mean of 3.23 ns (slow); partition registers 0.27 ns after the top's on
       average
   * - partition utilization
     - PASS, 50.57% (296,068 um2 of 585,508 um2)
   * - channels and margins
     - PASS, channels 39.92 um, north margin 40.52 um against the plan's 40.2 um
   * - PLL
     - FAIL: keep-out, supply shapes and pins, and func and scan timing pass, ``pll_lock`` misses
       hold in bypass by 3.424 ns (slow) and 1.628 ns (fast)

Results at global route
-----------------------

Before the top was routed, the checks were run on the newest top
database, the global-route stage of run ev-r2 (``5_1_grt.odb``, 22:47 UTC). Its SPEF comes from
``estimate_parasitics -global_routing`` with the platform's layer RC, so the top's timing figures
are estimates. That SPEF was written by an OpenROAD session that read the slow Liberty files of
the cells, the PLL and the partition's abstract, the database and the platform's ``setRC.tcl``.
The partition is the final one (``stub_finder`` variant ``eco2``, routed, with the flow's
extracted SPEF)::

    make -f Makefile -f checks.mk -j2 -k checks checks-faults CHECKS_OUT=build/checks/r2grt \
      CHECKS_TOP_ODB=build/checks/dev/r2_grt.odb CHECKS_TOP_SPEF=build/checks/dev/r2_grt_est.spef

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ns)
     - setup TNS (ns)
     - failing
     - hold WNS (ns)
     - hold TNS (ns)
     - failing
   * - func, slow
     - -0.604
     - -1.21
     - 4
     - -0.549
     - -35.30
     - 101
   * - func, fast
     - +1.770
     - 0
     - 0
     - -0.288
     - -23.46
     - 218
   * - bypass, slow
     - +7.035
     - 0
     - 0
     - -3.316
     - -38.62
     - 102
   * - bypass, fast
     - +7.609
     - 0
     - 0
     - -1.572
     - -25.02
     - 219
   * - scan, slow
     - +7.667
     - 0
     - 0
     - -1.735
     - -195.52
     - 183
   * - scan, fast
     - +7.868
     - 0
     - 0
     - -0.915
     - -122.20
     - 295

Every loaded driver is annotated in all six sessions, and no endpoint inside a partition is left
unconstrained by the top's SDC. The four setup misses in func are all ``fc_resync`` into the
partitions. Its input buffer drives 0.43 pF (1.19 ns slew), and the partition's own hold delay
cell follows, so 4.55 ns pass between the pin and the register in ``u_finder3``. Of the
partition ports only ``fc_resync`` breaks its budget, in three of the four placements::

    FAIL  budgets u_finder3      latest input 6.545 ns after the mean clock (fc_resync), least left outside 5.713 ns (event_uncorrectable[2]), clock pin 1.879 ns before the mean, 1 ports over 5.0 ns
    PASS  budgets u_finder2      latest input 4.230 ns after the mean clock (fc_resync), least left outside 5.720 ns (event_corrected[3]), clock pin 1.959 ns before the mean, 0 ports over 5.0 ns

The hold misses belong to a top whose repair after global routing is not final, apart from
``pll_lock`` in bypass (below).

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ns)
     - AXI registers (ns)
     - partition registers (ns)
     - SRAMs (ns)
     - partition mean less top mean (ns)
     - result
   * - slow
     - 2.75 to 4.43
     - 4.04 to 4.72
     - 3.16 to 4.45
     - 2.61 to 3.29
     - +0.35
     - pass, 4.721 ns
   * - fast
     - 1.28 to 2.12
     - 1.84 to 2.20
     - 1.42 to 2.08
     - 1.21 to 1.59
     - +0.16
     - pass, 2.196 ns

The AXI registers are the latest, because their clock passes the divider. The clock-tree stage
of the same run, timed with placement estimates, was 5.291 ns at the slow corner, and that of run
ev-r1 was 8.07 ns, with the top's tree held back by a delay chain to 0.86 ns behind the
partitions on average.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - utilization
     - ``stub_finder`` eco2
     - pass, 50.57% (296,068 um2 of 585,508 um2)
   * - channels
     - ev-r2 global route
     - fail: channels 39.92 um and side margins 20.16 and 20.08 um pass, the north margin is
       40.52 um against 20 um
   * - PLL layout
     - ev-r2 global route
     - pass: nothing in the ring, hard blockage over it, ``VDD_PLL`` and ``VSS_PLL`` reach only the
       PLL and their pins below it
   * - PLL timing
     - ev-r2 global route and ``stub_finder`` eco2, flat
     - fail in bypass: ``pll_lock`` hold -3.316 ns (slow), -1.572 ns (fast). Func and scan pass,
       and the PLL's library asks 1.5 ns setup and 0.5 ns hold at ``enable`` and ``config``.

The north margin follows the row strip that the top flow now puts above the partitions, which the
floorplan in the specification does not show yet. The ``pll_lock`` miss comes from the port
reference: in bypass ``clk_ref`` clocks the whole core, so the mean arrival that the SDC's
``pll_*`` delays count from lies about 4 ns into the tree, while the ``pll_control`` registers sit
at its root.

The partition alone (variant ``base``, the routed database before its repair) gave 50.16%.

Fault cases
-----------

Each fault is planted by a script in a scratch copy under ``build/checks/<out>/fault`` and never
in the results. A fault case passes only if its check fails on the item that the fault breaks.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - target
     - planted fault
     - failure seen
   * - ``checks-flat-timing-fault``
     - ``-multiply_by 6`` for ``clk_core`` in a copy of the func SDC
     - ``FAIL  setup  wns -4.762 ns, tns -15724.396 ns, 11217 failing endpoints``
   * - ``checks-flat-timing-fault``
     - the first 200 nets left out of a copy of the partition's SPEF
     - ``FAIL  parasitics  800 loaded drivers unannotated``
   * - ``checks-insertion-fault``
     - eight ``sg13g2_dlygate4sd3_1`` between the top tree and the clock pin of ``u_finder2``, in
       a copy of the top netlist
     - ``FAIL  insertion slow: 8.720 ns at u_finder2/...``
   * - ``checks-utilization-fault``
     - 1,500 ``sg13g2_sdfrbpq_1`` added to a copy of the partition
     - ``FAIL  partition utilization 66.84%``
   * - ``checks-channels-fault``
     - ``u_finder2`` moved 12 um east in a copy of the top
     - channel 1-2 at 51.92 um and channel 2-3 at 27.92 um fail
   * - ``checks-pll-fault``
     - a buffer in the keep-out ring with its ``VDD`` on ``VDD_PLL``, and a ``VDD`` strap across
       the ring on Metal4
     - keep-out (``fault_ring_buffer``), routing (``VDD Metal4``) and supply nets (``VDD_PLL``
       with one other cell) fail

The fault cases were run on the same databases as the results above.

Not checked
-----------

- No check has run on a routed top. The results above rest on global-route estimates for the
  top, and the routing item of the PLL check has seen no detailed signal wire near the ring yet.
- Both corners read the flow's nominal extraction. Sign-off's own extraction scales capacitance
  for each corner, so flat timing here is somewhat less pessimistic than sign-off's.
- The partition port budgets are not held in scan, where the top's pins take 10 ns of the 40 ns
  period before the partition.
- OpenSTA warns that ``u_pll/lock`` is not a valid start point (Warning 1554) for the SDC's
  ``set_max_delay`` and ``set_false_path -hold``, and lists the two lock synchronizers' first
  stages and ``clk_axi_out`` as unconstrained endpoints at the top. Only endpoints inside the
  partitions are judged here, since sign-off judges the top's own.
- The PLL checks use the PLL's LEF and Liberty as given. Its layout is merged at integration.
