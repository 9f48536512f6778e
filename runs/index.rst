Runs
====

Every run that decided something, failed ones included. Timing is the slow corner (1.08 V, 125 C)
with 5% derates and 250 ps setup uncertainty, ideal clocks before the tree. Utilization is the
partition's standard-cell area over the rows outside the SRAM halos and the side-margin
blockages. Runs before the first RTL commit used RTL that was still changing, and say so in the
commit column. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - std-cell area (um2)
     - commit
     - record
   * - sf-s1
     - stub_finder
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 371,500 without buffers
     - uncommitted RTL
     - :doc:`sizing`
   * - sf-p1
     - stub_finder
     - placement, 790 x 1710 um
     - -2.97
     - -3215.8
     - \-
     - \-
     - \-
     - 442,400
     - uncommitted RTL
     - :doc:`sf-p1-scan-enable`
   * - sf-p2
     - stub_finder
     - placement, 790 x 1710 um
     - 0.00 (+0.47)
     - 0.00
     - \-
     - \-
     - \-
     - 442,350
     - uncommitted RTL
     - :doc:`sf-p1-scan-enable`
   * - sf-c
     - stub_finder
     - placement, 790 x 1300 um
     - -1.34
     - -30.2
     - \-
     - \-
     - \-
     - 446,600 (84.8%)
     - uncommitted RTL
     - :doc:`sizing`
   * - sf-p7
     - stub_finder
     - clock tree, 790 x 1592 um
     - 0.00 (+0.13)
     - 0.00
     - +0.03
     - \-
     - \-
     - 387,700 placed (51.4%)
     - uncommitted RTL
     - :doc:`sizing`
   * - sf-s2
     - stub_finder
     - synthesis, CLUSTERS 4, 5, 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - 225,000 at CLUSTERS = 4
     - ddee6fb with CLUSTERS set on the command line
     - :doc:`sizing`
   * - sf-p8
     - stub_finder
     - placement, 790 x 1300 um
     - 0.00 (+0.54)
     - 0.00
     - \-
     - \-
     - \-
     - 264,015 (50.1%)
     - e386f26
     - :doc:`sizing`
   * - sf-p9
     - stub_finder
     - placement, 790 x 1300 um
     - 0.00 (+0.57)
     - 0.00
     - \-
     - \-
     - \-
     - 263,921 (50.1%)
     - 029e1fb
     - :doc:`sf-p1-scan-enable`
   * - sf-r1
     - stub_finder
     - final (routed, GDS)
     - -1.59 slow
     - -25.48
     - -0.03 fast
     - 0
     - 0 (router)
     - 299,088
     - 754f51f
     - :doc:`sf-r1-routing`
   * - sf-r2
     - stub_finder
     - final (routed, GDS), band fences
     - -0.089 slow, sign-off
     - -0.163
     - -0.030 fast, sign-off
     - 0
     - 0 (router)
     - 293,706
     - 8819ffd
     - :doc:`sf-r2-bands`
   * - sf-r3
     - stub_finder
     - post-route repair, variant eco2
     - +0.014 slow, sign-off
     - 0
     - +0.002 fast, sign-off
     - \-
     - 0 (KLayout deck)
     - 296,068
     - 8819ffd
     - :doc:`sf-r3-eco`, SIGNOFF PASS
   * - ev-p1
     - event_builder
     - placement, trial 3320 x 2000 um
     - -3.70
     - -226.5
     - \-
     - \-
     - \-
     - \-
     - RTL of 169f95a before its last edit
     - :doc:`ev-p1-merger`
   * - ev-p4
     - event_builder
     - placement, 3320 x 1590 um
     - 0.00 (+0.39)
     - 0.00
     - \-
     - \-
     - \-
     - \-
     - f0a8477
     - :doc:`ev-p4-planned-outline`
   * - ev-r1
     - event_builder
     - global route, stopped
     - -0.34 after the tree
     - \-
     - +0.01 after the tree
     - 1,613
     - \-
     - 566,358 after the tree
     - uncommitted scripts of 8033ce7
     - :doc:`ev-r1-routing`
   * - ev-r2
     - event_builder
     - global route, stopped, channels opened
     - -0.09 after the tree
     - \-
     - +0.02 after the tree
     - 33,307
     - \-
     - 568,651 after the tree
     - uncommitted scripts of 8033ce7
     - :doc:`ev-r1-routing`
   * - ev-r3
     - event_builder
     - final (routed, GDS)
     - -1.727 slow, sign-off
     - \-
     - -0.262 fast, sign-off (-3.39 bypass)
     - 0
     - 0 (KLayout deck)
     - 596,020
     - 8033ce7 without its scan stitching change
     - :doc:`ev-r1-routing`, :doc:`checks`, whole sign-off runs ev-so1 (SIGNOFF FAIL) and ev-so2 (SIGNOFF OPEN, with the lockup latch listed and the misses pending)
   * - ev-r4
     - event_builder
     - post-route repair of ev-r3, stopped in detailed routing
     - +0.07 in the repair session
     - \-
     - +0.05 in the repair session
     - \-
     - 1,140 (router, when stopped)
     - \-
     - eco.tcl of ed6e379 before its two last edits
     - :doc:`ev-r4-eco`
   * - sf-r4, first placement
     - stub_finder
     - global route, 790 x 1,281.10 um, stopped
     - -14.87 placed, -2.19 after the tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - 620d134 with uncommitted scripts
     - :doc:`sf-r4-outline`
   * - sf-r4
     - stub_finder
     - final, repaired twice (eco2), 790 x 1,281.10 um
     - +0.122 sign-off
     - 0
     - +0.080 sign-off
     - 0
     - 0 (KLayout deck)
     - 297,543 (52.13%)
     - 1d8f1c1
     - :doc:`sf-r4-outline`, whole sign-off run SIGNOFF PASS (runs/signoff_stub_finder_r4.txt)
   * - ev-try
     - event_builder
     - global route, 3,320 x 1,590 um with sf-r3's views
     - +0.003 after repair at global route
     - \-
     - \-
     - 3,841, 1,192, then 0
     - \-
     - \-
     - 1bc68d2 with uncommitted hold step
     - :doc:`ev-r5-closure`
   * - ev-r5
     - event_builder
     - routed, 3,320 x 1,571.10 um; layout and timing checks of sign-off (ev-so3)
     - -24.9 sign-off, slow, func
     - -2136
     - -0.281 sign-off (scan, slow); -0.030 fast
     - 0
     - 0 (router), 82 antenna
     - 609,355 (all cells, sign-off)
     - 177284a to GRT, dc7ba09 routed
     - :doc:`ev-r5-closure`
   * - ev-c
     - event_builder
     - global route, 3,320 x 1,571.10 um, partial blockage over the strip's east end
     - -0.29 at global route (estimate, no repair there)
     - -2.52
     - +0.01 slow at global route
     - 0
     - \-
     - \-
     - 7b05972 with the hooks on the command line, then in the configuration
     - :doc:`ev-c-east-density`
   * - ev-r6
     - event_builder
     - routed and repaired in six rounds (eco to eco6), 3,320 x 1,571.10 um; whole sign-off on
       eco2 (ev-so4), eco5 (ev-so8, SIGNOFF PASS) and eco6 (ev-so10, SIGNOFF PASS), layout and
       timing checks on eco3 (ev-so5), eco4 (ev-so6), eco5 (ev-so7) and eco6 (ev-so9)
     - +0.083 sign-off, slow, func (eco6); -0.592 (eco3); +0.036 at global route
     - 0.00 (eco6)
     - +0.030 sign-off, every mode and corner (eco3 to eco6)
     - 0
     - 0 (router, sign-off DRC on eco2, eco5 and eco6), antenna rules met
     - 622,350 (all cells, sign-off, eco6)
     - af5ed6d with the tree and repair changes in the working tree (committed in a163e2c) to
       routing; f9a600a for the first three repair rounds, 4a260ca, 881c1e4 and 6ffff1f for
       eco4 to eco6 and their sign-off
     - :doc:`ev-r6-repair`
   * - ant-1
     - event_builder
     - the stricter antenna deck by hand on ev-r6 ``eco6`` (21 min, 2.8 GB)
     - \-
     - \-
     - \-
     - \-
     - 8 gates over 220 on four nets (three tie-held inputs of ``u_finder0``, one SRAM input net in
       ``stub_finder``)
     - \-
     - 372cffb (deck written by hand); the check committed in 30f4526
     - :doc:`rel-1-release`
   * - ant-t1
     - event_builder
     - trial repair round on a copy of ev-r6 ``eco6``: diodes beside the 106 tie-held partition
       inputs; stopped at detailed routing
     - \-
     - \-
     - \-
     - \-
     - 295 router violations from iteration 7 to 9 (shorts, spacing), not converging
     - \-
     - script outside the repository, on 372cffb
     - :doc:`rel-1-release`
   * - ant-2
     - event_builder
     - probe: the partition's gate areas given to its master in a copy of ev-r6 ``eco6``, then
       OpenROAD's ``check_antennas``
     - \-
     - \-
     - \-
     - \-
     - four net violations, tie-held inputs ``west_in_address[13]``, ``[14]``, ``[15]``, ``[1]`` of
       ``u_finder0``
     - \-
     - scripts outside the repository, on 372cffb
     - :doc:`rel-1-release`
   * - rel-1
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: routed, repaired (``eco2``),
       whole sign-off under the release bars SIGNOFF PASS, 30 checks; DEF equal to sf-r4's
     - +0.122 sign-off, slow
     - 0.00
     - +0.080 sign-off
     - 0
     - 0 (sign-off DRC); stricter antenna deck: one SRAM input net at 273.9
     - 297,543 (final, sign-off); 46.43% after placement
     - 372cffb
     - :doc:`rel-1-release`, runs/signoff_stub_finder.txt
   * - rel-1
     - event_builder
     - the same run: routed, six repair rounds (``eco`` to ``eco6``), whole sign-off under the release
       bars SIGNOFF PASS, 31 checks, own checks and hand-off views; release 1.0
     - +0.083 sign-off, slow, func
     - 0.00
     - +0.030 sign-off, every mode and corner
     - 0
     - 0 (router, sign-off DRC); stricter antenna deck: three tie-held inputs of ``u_finder0`` over
       220
     - 622,350 (all cells, sign-off)
     - 372cffb
     - :doc:`rel-1-release`, runs/signoff_event_builder.txt
   * - sf-a1
     - stub_finder
     - the partition's flow with the antenna diodes, in a clone of its own: routed, two repair
       rounds, whole sign-off under the release bars SIGNOFF PASS, 30 checks
     - +0.085 sign-off, slow
     - 0.00
     - +0.081 sign-off
     - 0
     - 0 (sign-off DRC); stricter antenna deck: no gate over the bar, worst 200.6
     - 298,860 (final, sign-off)
     - a36f9d7
     - :doc:`rel-2-antenna`
   * - ant-3
     - event_builder
     - probe: release 1.0's top rebuilt from 2abb27e, then OpenROAD's ``check_antennas`` on its
       ``eco6`` with the partition's LEF as written and with antenna values
     - \-
     - \-
     - \-
     - \-
     - 0 net violations with the plain LEF; 4 with antenna values (``west_in_address[13]``,
       ``[14]``, ``[15]``, ``[1]`` of ``u_finder0``); 0 on rel-2's ``eco6``
     - \-
     - 2abb27e for the rebuild, c4d5415 for the LEF; the ``check_antennas`` session is a script
       outside the repository
     - :doc:`rel-2-antenna`
   * - rep-1
     - event_builder
     - the table's round ``eco4`` from the rebuilt release 1.0 top's ``eco3``
     - \-
     - \-
     - \-
     - \-
     - DEF, netlist and SDC equal byte for byte to the old recipe's ``eco4``
     - \-
     - c4d5415 against 2abb27e
     - :doc:`rel-2-antenna`
   * - rel-2
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: the same layout as sf-a1,
       SIGNOFF PASS under the release bars, 30 checks
     - +0.085 sign-off, slow
     - 0.00
     - +0.081 sign-off
     - 0
     - 0 (sign-off DRC); stricter antenna deck: no gate over the bar
     - 298,860 (final, sign-off); 46.43% after placement
     - c4d5415
     - :doc:`rel-2-antenna`
   * - rel-2
     - event_builder
     - the same run: routed, six repair rounds, own checks and hand-off pass; whole sign-off under
       the release bars SIGNOFF FAIL on clocks (160.75 ps against 150 at typ), electrical (304.9 fF
       against 300 in scan) and record
     - +0.043 sign-off, slow, func
     - 0.00
     - +0.034 sign-off, every mode and corner
     - 0
     - 0 (router, sign-off DRC); stricter antenna deck: no item
     - 604,230 (all cells, sign-off)
     - c4d5415
     - :doc:`rel-2-antenna`
   * - fix-1
     - event_builder
     - the seventh repair round (``eco7``) on a copy of rel-2's databases, then the whole sign-off
       run with ``--record`` SIGNOFF PASS, 30 checks (record left out), own checks but utilization
     - +0.069 sign-off, slow, func
     - 0.00
     - +0.032 sign-off, every mode and corner
     - 0
     - 0 (router, sign-off DRC); stricter antenna deck: no item
     - 604,257 (all cells, sign-off)
     - bc64644
     - :doc:`rel-2-antenna`, runs/signoff_event_builder_fix1.txt
   * - rel-3
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: the same layout as rel-2,
       SIGNOFF PASS under the release bars, 30 checks; release 1.1
     - +0.085 sign-off, slow
     - 0.00
     - +0.081 sign-off
     - 0
     - 0 (sign-off DRC); stricter antenna deck: no gate over the bar, worst 200.6
     - 298,860 (final, sign-off); 46.43% after placement
     - 9d2941a
     - :doc:`rel-3-release`, runs/signoff_stub_finder_rel3.txt
   * - rel-3
     - event_builder
     - the same run: routed, seven repair rounds (``eco7`` equal to fix-1's), whole sign-off under
       the release bars SIGNOFF PASS, 31 checks, own checks and hand-off views; release 1.1
     - +0.069 sign-off, slow, func
     - 0.00
     - +0.032 sign-off, every mode and corner
     - 0
     - 0 (router, sign-off DRC); stricter antenna deck: no item
     - 604,257 (all cells, sign-off)
     - 9d2941a
     - :doc:`rel-3-release`, runs/signoff_event_builder_rel3.txt
   * - path-1
     - both
     - probe: the nets driven along the worst setup paths of rel-3's partition (one path) and top
       (two paths, ``eco7``) looked up for antenna diodes in the routed databases
     - \-
     - \-
     - \-
     - \-
     - no diode on any of the 25 partition nets or the 45 top nets
     - \-
     - 9d2941a; the look-up is an OpenROAD session outside the repository
     - :doc:`rel-3-release`
   * - cand-1
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, with spares, sized output
       buffers and diodes after each round: signed variant eco2, sign-off FAIL on one capacitance
       pin (308.2 fF against 300)
     - +0.094 sign-off, slow
     - 0.00
     - +0.037 sign-off
     - 0
     - 0 (sign-off DRC); stricter antenna deck: no item over the bar
     - 303,827 (final, sign-off)
     - 30292a5
     - :doc:`cand-1`
   * - cand-1
     - event_builder
     - the same run: stopped in the clock tree step (ODB-0440, no leaf with room for the
       ``clk_axi_out`` driver)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 30292a5
     - :doc:`cand-1`
   * - fixtop
     - stub_finder
     - cand-1's second round again with nets within 5% of their capacitance limit mended
       (eco2b): SIGNOFF PASS, 30 checks, outside the release bars
     - +0.093 sign-off, slow
     - 0.00
     - +0.037 sign-off
     - 0
     - 0 (sign-off DRC)
     - 303,840 (final, sign-off)
     - 7feca27 (eco2b); the round was run by hand in a scratch checkout
     - :doc:`cand-1`
   * - fixtop
     - event_builder
     - top on cand-1's partition with the clock tree fix: global routing failed (GRT-0116)
     - \-
     - \-
     - \-
     - 1,854, 33.20% usage, 3.17 m
     - \-
     - \-
     - 7feca27 with the clock tree fix of 2cfdfbe
     - :doc:`cand-1`
   * - nospare
     - event_builder
     - probe: fixtop's tree with the two spare clusters beside the PLL removed, global routing
     - \-
     - \-
     - \-
     - 337, 32.55% usage, 3.11 m
     - \-
     - \-
     - the same; the clusters were removed by an OpenROAD session outside the repository
     - :doc:`cand-1`
   * - nosp
     - event_builder
     - probe: the top placed without spares on cand-1's partition, global routing
     - \-
     - \-
     - \-
     - 809, 31.66% usage, 3.04 m
     - \-
     - \-
     - 2cfdfbe with the spare placement line taken out of ``flow/event_builder/placed.tcl``
     - :doc:`cand-1`
   * - p1-grt
     - event_builder
     - probe: the top placed with spares on release 1.1's partition view, at 4 threads, global
       routing
     - \-
     - \-
     - \-
     - 0, 28.75% usage, 2.81 m
     - \-
     - \-
     - be86bee to 01d68ca (spare placement), flow stages run by hand
     - :doc:`cand-1`
   * - libx
     - event_builder
     - probe: the top with spares on release 1.1's partition LEF and cand-1's Liberty and latency,
       global routing (the same result as fixtop)
     - \-
     - \-
     - \-
     - 1,854, 33.20% usage, 3.17 m
     - \-
     - \-
     - 68fd860, the partition views copied in by hand
     - :doc:`cand-1`
   * - latx
     - event_builder
     - probe: the top with spares on release 1.1's partition views but cand-1's latency, global
       routing
     - \-
     - \-
     - \-
     - 54, 29.17% usage, 2.84 m
     - \-
     - \-
     - 68fd860, the partition views copied in by hand
     - :doc:`cand-1`
   * - gc
     - event_builder
     - probe: fixtop's placement with every clock gate branch over 400 um driven through a
       ``sg13g2_buf_16`` every 400 um, tree, fast hold repair and global routing (not kept)
     - \-
     - \-
     - -0.30 fast, before hold repair
     - 1,193, 33.10% usage, 3.16 m
     - \-
     - \-
     - 00906ff with the change to ``flow/event_builder/cts.tcl``, stages run by hand
     - :doc:`cand-2`
   * - gc2
     - event_builder
     - probe: the same with a buffer every 800 um, stopped in the fast hold repair (not kept)
     - \-
     - \-
     - -0.38 fast, before hold repair
     - \-
     - \-
     - \-
     - the same
     - :doc:`cand-2`
   * - cand-2
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` of 1856570, partition sign-off: FAIL on one setup
       path and on the record of the cell area
     - -0.104
     - \-
     - +0.076
     - \-
     - \-
     - 308,911
     - 1856570
     - :doc:`cand-2`
   * - cand-2
     - event_builder
     - the same run, the top on cand-2's partition views: global routing, then lost with the machine
       in the post-route rounds
     - \-
     - \-
     - -0.41 fast, before hold repair (832 delay cells)
     - 0, 27.59% usage, 2.70 m
     - \-
     - \-
     - 1856570
     - :doc:`cand-2`
   * - pv
     - stub_finder
     - post-route rounds on cand-2's routed base with scaled wire capacitance: the first round's
       layout read at sign-off, the mending round stopped (GRT-0703)
     - +0.01
     - \-
     - \-
     - \-
     - \-
     - \-
     - ea99f52
     - :doc:`cand-2`
   * - pv2
     - stub_finder
     - the same without the mending round's estimate, slew buffer beside the driver: sign-off FAIL
       on clock slew (2 pins, 206.7 ps) and on the record
     - +0.098
     - \-
     - +0.0798
     - \-
     - \-
     - 311,184
     - cc4e6e5
     - :doc:`cand-2`
   * - pv3
     - stub_finder
     - the same with the slew buffer halfway and a 0.10 ns hold margin: both rounds, then lost with
       the machine before sign-off was read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1cd06b7
     - :doc:`cand-2`
   * - cand-3
     - stub_finder
     - ``make signoff`` of 1cd06b7 from a clean checkout, partition sign-off: FAIL on one clock pin's
       slew (153.8 ps against 150) and on the record of the cell area
     - +0.115
     - \-
     - +0.101
     - \-
     - \-
     - 311,570
     - 1cd06b7
     - :doc:`cand-3`
   * - cand-3
     - event_builder
     - the same run, the top on cand-3's partition views: global routing, three post-route rounds,
       stopped in the fourth
     - \-
     - \-
     - \-
     - 0, 27.90% usage, 2.72 m
     - \-
     - \-
     - 1cd06b7
     - :doc:`cand-3`
   * - cand-4
     - stub_finder
     - both post-route rounds on cand-3's routed base with two slew buffers where the halfway point
       lies on an SRAM, sign-off with ``--record``: SIGNOFF PASS
     - +0.111
     - \-
     - +0.103
     - \-
     - 0
     - 311,494
     - 449f264
     - :doc:`cand-3`
   * - cand-4
     - event_builder
     - the top from the RTL on cand-4's partition views, five post-route rounds; the sixth stopped on
       an unset variable when it changed nothing (fixed in b49de2d)
     - \-
     - \-
     - \-
     - 0, 27.65% usage, 2.71 m
     - \-
     - \-
     - 449f264
     - :doc:`cand-3`
   * - cand-4
     - event_builder
     - the sixth and seventh post-route rounds with b49de2d on cand-4's eco5, sign-off of eco7 with
       ``--record``: SIGNOFF PASS, 29 checks
     - +0.099
     - \-
     - +0.021
     - \-
     - 0
     - 613,369
     - b49de2d
     - :doc:`cand-3`
   * - rel-4
     - stub_finder
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, ``build/`` empty: SIGNOFF PASS
       under the release bars, 30 checks; layout equal to cand-4's
     - +0.111
     - \-
     - +0.103
     - \-
     - 0
     - 311,494
     - 231eed6
     - :doc:`rel-4`, runs/signoff_stub_finder_rel4.txt
   * - rel-4
     - event_builder
     - the same run: SIGNOFF PASS under the release bars, 31 checks, layout equal to cand-4's eco7;
       the run failed in its hand-off step (fixed in 9e3afe1), so it is not a release
     - +0.099
     - \-
     - +0.021
     - 0, 27.65% usage, 2.71 m
     - 0
     - 613,369
     - 231eed6
     - :doc:`rel-4`, runs/signoff_event_builder_rel4.txt
   * - rel-5
     - stub_finder
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, ``build/``
       empty, ``signoff: 25 passed, 0 failed, 1 open``: SIGNOFF PASS under the release bars, 30
       checks; routed picture and every sign-off figure equal to rel-4's
     - +0.111
     - \-
     - +0.103
     - \-
     - 0
     - 311,494
     - 8e5c70b
     - :doc:`rel-5-release`, runs/signoff_stub_finder_rel5.txt
   * - rel-5
     - event_builder
     - the same run: SIGNOFF PASS under the release bars, 31 checks; hand-off 44 files; routed
       picture and every sign-off figure equal to rel-4's
     - +0.099
     - \-
     - +0.021
     - \-
     - 0
     - 613,369
     - 8e5c70b
     - :doc:`rel-5-release`, runs/signoff_event_builder_rel5.txt
   * - rel-3x
     - both
     - probe: release 1.1 (tag ``v1.1``) built again from a clean checkout beside rel-5, its flat
       timing, and the paths of rel-5's worst hold and least budget margin traced on both layouts
       (``make trace-path``); its top's picture equals rel-3's
       (``pictures/event_builder_rel3_routed.png``)
     - +0.069 flat timing
     - \-
     - +0.032 flat timing
     - \-
     - \-
     - \-
     - 657d667; the trace script from the later commit
     - :doc:`rel-5-release`
   * - rel-6
     - stub_finder
     - mended RTL, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 3aae2b6,
       stopped: sign-off FAIL on ``event_corrected[2]`` (-0.105 ns) besides the steps that ran
       the bench of that commit
     - -0.105
     - \-
     - +0.091
     - \-
     - 0
     - 310,077
     - 3aae2b6
     - :doc:`rel-6`
   * - rel-6
     - stub_finder
     - third repair round (eco3) on rel-6's partition, then sign-off with ``--record``: SIGNOFF
       PASS, 29 checks
     - +0.107
     - \-
     - +0.095
     - \-
     - 0
     - 310,112
     - 2d05834
     - :doc:`rel-6`, runs/signoff_stub_finder_rel6.txt
   * - rel-6
     - event_builder
     - routed on eco2's views with no overflow; on eco3's views global routing overflowed (3,226);
       first repair round stopped on GRT-0228 at -0.495 ns
     - -0.495 (round's view)
     - -73.9 (round's view)
     - +0.086 (round's view)
     - 0 on eco2's views, 3,226 on eco3's
     - \-
     - \-
     - 3aae2b6, 8c0515e
     - :doc:`rel-6`
   * - rel-7
     - event_builder
     - first repair round from rel-6's routed base with 27 long wires buffered halfway (first try,
       not committed): sign-off's extraction -0.498 ns
     - -0.498
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16f9d88 with the first try of the round
     - :doc:`rel-7`
   * - rel-7
     - event_builder
     - ten repair rounds (24 long wires buffered at their drivers in the first), sign-off of eco7
       FAIL on slack alone, then eco8 to eco10 and sign-off of eco10 with ``--record``: SIGNOFF
       PASS, 30 checks
     - +0.103
     - 0
     - +0.039
     - \-
     - 0
     - 628,180
     - 489176a, e7471ee, 7b8861e
     - :doc:`rel-7`, runs/signoff_event_builder_rel7.txt
   * - rel-8
     - stub_finder
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, ``build/``
       empty, ``signoff: 25 passed, 0 failed``: SIGNOFF PASS under the release bars, 30 checks;
       layout (DEF, netlist, routed picture) and every sign-off figure equal to rel-6's eco3
     - +0.107
     - \-
     - +0.095
     - \-
     - 0
     - 310,112
     - 9f256cd
     - :doc:`rel-8`, runs/signoff_stub_finder_rel8.txt
   * - rel-8
     - event_builder
     - the same run: SIGNOFF PASS under the release bars, 31 checks; hand-off 44 files; layout of
       every round (DEF, netlist, routed picture of eco10) and every sign-off figure equal to
       rel-7's
     - +0.103
     - \-
     - +0.039
     - \-
     - 0
     - 628,180
     - 9f256cd
     - :doc:`rel-8`, runs/signoff_event_builder_rel8.txt
