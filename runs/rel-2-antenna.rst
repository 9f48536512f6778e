Antenna fixes and the release candidate rel-2
=============================================

Release 1.0 passed sign-off's antenna check, but the stricter deck of ``signoff help closing``
(``make checks-antenna``) failed on three tie-held inputs of ``u_finder0`` and on one SRAM input
net inside ``stub_finder``, and the partition's abstract carried no antenna values. This record
covers the fixes, run rel-2 (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit c4d5415, which passed every step but the top's sign-off run), a seventh repair round that
clears what that run left (fix-1), and three probes (sf-a1, ant-3, rep-1).

Causes
------

The kit's deck takes a net as protected when any diffusion is on it. The stricter deck counts
diffusion only where it is joined at or below the metal being judged, so a driver that only a
higher metal joins protects nothing while the lower metals are etched.

The western neighbour links of ``u_finder0`` are held by ``sg13g2_tielo`` cells of the top, which
sit in the south strip because no row lies west of the partition. Each net climbs more than
150 um on Metal4 to its pin, and the tie cell joins it only through a higher metal. The top's
``antennas.tcl`` gives no diode to a tie-held input, since no row lies beside the pin.

The gates over the bar in rel-1's partition belong to the SRAM pin ``B_ADDR[4]`` of
``g_chip[1].u_ring.g_bank[0].u_bank.u_macro``, not to ``B_ADDR[5]``, which the nearest-pin lookup
of ``make checks-antenna`` named (both pins lie about 53.8 um from the gates). A trace with
KLayout's netlist extraction, using the deck's own layers one metal step at a time, and the route
from the routed database (scripts outside the repository) found two gates, 0.0728 and 0.1281 um2,
the D input of the SRAM's row-address register, on net ``net5620``. Its driver ``wire5621``
(``sg13g2_buf_4``), inserted by the first post-route repair round, joins the SRAM's side only
through a 39.5 um Metal4 jumper, so at the Metal3 step the gates see 68 um of Metal2 and 131.5 um
of Metal3 with no diffusion.

.. list-table::
   :header-rows: 1

   * - step
     - metal on the gates' net
     - area (um2)
     - ratio
   * - Metal1
     - inside the SRAM
     - 0.18
     - 0.9
   * - Metal2
     - inside the SRAM
     - 14.80
     - 73.7
   * - Metal2
     - outside, SRAM side
     - 13.62
     - 67.8
   * - Metal3
     - outside, SRAM side
     - 26.41
     - 131.5
   * - Metal4 and above
     - driver joined
     - \-
     - 0
   * - sum
     -
     -
     - 273.9

At minimum width, outside wire adds about 1.0 to the ratio per um against a pin's 0.2 um2 of
gate, and the pins' own ratios in the SRAM's LEF run up to 82.4, so about 120 um of hanging Metal2
and Metal3 can break the deck.

Fixes
-----

Both fixes are in the flow before detailed routing. A post-route round on the released databases
was tried for the top in ant-t1 and did not converge, because the diodes found no room between
locked cells, and the partition is laid out again in about half an hour, so the fixes went where
the cells can still be placed.

- The partition places an ``sg13g2_antennanp`` beside the first gate of each neighbour link input
  (54 diodes), after the repairs of global routing (``flow/stub_finder/antennas.tcl``). Every such
  input is then protected inside the block, whatever the top routes to it, and its LEF pin carries
  an ``ANTENNADIFFAREA``. The top places no tie cell or diode for these nets.
- The same hook places a diode beside each SRAM input whose driver lies 40 um or more away (151
  diodes). Within 40 um the wire stays under about 12 um2.
- ``make event_builder-abstract`` writes each signal pin's antenna values into the partition's LEF
  that the top reads, from the same database as the timing views, and reads them back from odb.
  The hand-off LEFs of both levels carry the same values. The top's antenna repair at global
  routing now judges the nets into the partitions.
- ``make signoff`` runs the stricter deck at both levels, and its planted-report fault with the
  other faults.

Global routing judged the change before detailed routing:

.. list-table::
   :header-rows: 1

   * - level, global routing
     - overflow
     - antenna violations found by the repair
     - worst slack (flow's estimate)
   * - partition, 2abb27e
     - 0
     - 76
     - 0.00 ns
   * - partition, with the diodes (trial on the same placed database)
     - 0
     - 74
     - 0.00 ns
   * - top, rel-1 rebuilt from 2abb27e
     - 0
     - 78
     - 0.04 ns
   * - top, rel-2
     - 0
     - 57
     - 0.10 ns

The diodes moved cells at most 21.5 um in legalization. The partition's routed wire length rose
from 1,084,800 to 1,085,700 um.

Run rel-2
---------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of c4d5415 with ``build/`` empty ran from
14:26 to 17:18 (UTC, 22 December 2026) and ended with ``signoff: 16 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``stub_finder-signed``
     - PASS
     - 33 min
   * - ``signoff-stub_finder`` (release bars)
     - PASS, 30 checks
     - 16 min
   * - ``scan-shift-stub_finder``
     - PASS
     - 41 s
   * - ``checks-antenna-stub_finder``
     - PASS
     - 261 s
   * - ``four-state``, ``four-state-fault``, ``merger-wait``, ``wrap``
     - PASS
     - 38 min in all
   * - ``event_builder-abstract``
     - PASS, 339 pins annotated
     - 53 s
   * - ``event_builder-signed`` (flow and six repair rounds)
     - PASS
     - 1 h 46 min
   * - ``checks``, ``checks-faults``
     - PASS
     - 11 min
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS
     - 199 s
   * - ``checks-antenna-event_builder``
     - PASS
     - 13 min
   * - ``handoff``
     - PASS, 43 files and their manifest
     - 285 s
   * - ``signoff-event_builder`` (release bars)
     - FAIL: clocks, electrical, record
     - 12 min

Partition. The rebuilt partition's ``6_final.def`` and ``6_final.v`` equal those of sf-a1 (the
same flow at a36f9d7) byte for byte. Sign-off under the release bars::

    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=2.9886e+05 wire_length_um=1.0857e+06 power_mw=15.725 period_ns=8.317 setup_slack_ns=0.084656 hold_slack_ns=0.080723 ...

The stricter deck finds no gate over the bar::

    antenna (stricter deck) on stub_finder: 8 items on 2 gates, 0 gates over the bar, 2 of rule Ant.b at most 220
      stand  ratio 200.6   gate at (141.32, 163.34) in cell stub_finder: Ant.b_Metal4 and 3 more
    PASS  antenna stub_finder: no item over the bar

Setup fell from +0.122 to +0.085 ns, and the cells grew by 1,320 um2, of which the 205 diodes
are about 1,100 um2.

Top. On ``eco6``, the stricter deck finds nothing at all, the partitions included::

    antenna (stricter deck) on event_builder: 0 items on 0 gates, 0 gates over the bar, 0 of rule Ant.b at most 220
    PASS  antenna event_builder: no item over the bar

Sign-off's antenna check passes, and it no longer notes the inputs of ``stub_finder`` as not
checked. The whole run under the release bars failed on three checks::

    FAIL  electrical   capacitance/scan/slow_1p08V_125C: 1 pins over; worst fanout10818/X 304.9 fF (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 160.75 ps (at most 150), u_stub_merger.work_sign[23]$_DFF_PN0_/CLK; 2 of 5427 pins over
    FAIL  record       cell_area_um2: 6.0423e+05, recorded as 6.2235e+05; excepted_endpoints: 56, recorded as 60; wire_length_um: 2.1003e+06, recorded as 2.2079e+06
    SIGNOFF FAIL event_builder (not signed off): 28 passed; failed: clocks, electrical, record

``fanout10818`` (``sg13g2_buf_1``) drives the scan enable of two cloned clock gates of the merger
over 1,460 um, a net that func holds at 0, so the func rounds never see it. The two clock pins sit
at the far end of a cloned gated-clock net whose ``sg13g2_buf_16`` drives seven registers across
925 um. The record check compares with figures of rel-1's layout. The top was laid out anew
throughout, because its abstract and antenna repair changed: 2.100 against 2.208 m of wire and
604,230 against 622,350 um2 of cells. Power is 94.65 mW.

The own checks pass on ``eco6``. Flat timing meets setup at +0.043 ns (func, slow) and hold at
+0.034 ns (scan, fast), with no port over its budget in any placement. Insertion delay is 4.931 ns
slow and 2.155 ns fast, against 5.1 ns. Partition utilization after placement is unchanged at
46.43% (52.36% on the final layout, not judged), and the channels are 39.92 um.

The top's setup margin fell from +0.083 to +0.043 ns on the path from
``u_block_builder.stream_word[3]`` to ``u_block_builder.ser_data[18]``, inside the top's block
builder. Whether a diode lies on that path was not checked. Hold rose from +0.030 to +0.034 ns,
and insertion delay from 4.919 to 4.931 ns.

Seventh repair round (fix-1)
----------------------------

A last mending round (``eco7``, commit bc64644) lists, beside func's violators, the pins that only
scan times, with the test enables' case lifted, and register clock pins over 0.17 ns of slew at
the slow corner, which stands for sign-off's 150 ps at the typical one. On rel-2's ``eco6`` it
found one capacitance pin and four clock pins, sized ``fanout10818`` up to ``sg13g2_buf_2`` and
put an ``sg13g2_buf_4`` beside each pair of clock pins on the two cloned clock nets. Run on a copy
of rel-2's databases, not in a clean ``make signoff``, its whole sign-off run gave:

::

    PASS  clocks       27 of 27 items passed, 401 s
    PASS  electrical   28 of 28 items passed, 232 s
    PASS  drc          3 of 3 items passed, 1611 s
    figures: ... cell_area_um2=6.0426e+05 wire_length_um=2.1004e+06 power_mw=94.644 period_ns=24.95 setup_slack_ns=0.068686 hold_slack_ns=0.032003 ...
    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, faults, record

It was run with ``--record``, which is refused beside ``--release`` and leaves the record check
out, and it wrote the top's rows of ``runs/signoff.csv``. The partition's rows come from a run
with ``--record`` on rel-2's partition (SIGNOFF PASS, 29 checks). The mending round's sizing also
took setup from +0.043 to +0.069 ns, and hold is +0.032 ns. On ``eco7``, the stricter deck finds
no item, and flat timing meets setup at +0.069 ns and hold at +0.032 ns with no port over its
budget; insertion delay is 4.931 ns slow and 2.155 ns fast. Utilization was not run on ``eco7``,
because the copy held no placed partition, and it reads the partition alone (46.43% in rel-2).
The channel check (39.92 um) and the PLL checks (keep-out, supply and interface timing in six
sessions, worst hold 0.050 ns) pass on ``eco7``. The scan shift and the hand-off views were not
made from ``eco7``.

Probes
------

sf-a1 is the partition's flow at a36f9d7 (diodes, no abstract change) in a clone of its own: the
same layout as rel-2's partition, SIGNOFF PASS under the release bars, and the
stricter deck in 221 s with no gate over the bar.

ant-3 shows that the abstract's values are read. The top of release 1.0 was rebuilt from commit
2abb27e (release 1.0's flow, ``make stub_finder-signed event_builder-abstract
event_builder-signed`` in a clone of its own; its ``eco6`` was not compared byte for byte with
rel-1's, whose build is gone). OpenROAD's ``check_antennas`` was run on its ``6_final.def`` with
the kit's LEFs, the PLL's and the partition's LEF:

.. list-table::
   :header-rows: 1

   * - partition LEF
     - top
     - net violations
   * - as written by the flow (``stub_finder_raw.lef``)
     - release 1.0, ``eco6``
     - 0
   * - with antenna values, from rel-1's partition
     - release 1.0, ``eco6``
     - 4: ``west_in_address[13]``, ``[14]``, ``[15]`` and ``[1]`` of ``u_finder0``, on Metal4 at
       203.6, 206.5, 337.4 and 230.9
   * - with antenna values, from rel-2's partition
     - rel-2, ``eco6``
     - 0

The four nets are those that probe ant-2 found, and they hold the three that the stricter deck
put over 220.

rep-1 shows the table of repair rounds repeating the old recipe. From the rebuilt top's ``eco3``
and its extraction, ``make event_builder-signed-eco4`` at commit c4d5415 (the table of rounds and
the simpler ``eco.tcl``) gave ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` equal byte for
byte to those that 2abb27e's recipe wrote in that clone, and a ``6_final.spef`` that differs in its
date line alone. ``eco4`` is the round that buffers ports and names their nets.

Not done, and weaknesses
------------------------

- Release 1.1 is not made: rel-2 failed the top's sign-off run, and the seventh round came after
  it. A clean ``make signoff`` at bc64644 or later is still to be run, and its record check will
  compare with the figures that fix-1 and the partition's run wrote.
- The partition's diodes are placed after global routing, and the hold repair of its post-route
  rounds later splits some of those nets. On rel-2's partition, 20 of the 142 SRAM inputs whose
  driver lies 40 um or more away have no diode on their net, all behind ``sg13g2_dlygate4sd3_1``
  hold cells of the rounds. The stricter deck passes them on this layout, but the rule is not
  held by construction.
- The lookup of ``make checks-antenna`` still names the SRAM pin nearest a gate, which named the
  wrong pin on rel-1. It is only read when a gate is over the bar.
- The top's setup margin fell by 40 ps in rel-2 and stands 14 ps below release 1.0's after
  fix-1 (+0.069 against +0.083 ns). Its cause was not traced.
