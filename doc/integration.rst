Event builder integration notes
===============================

The event builder is handed to chip integration as one hard block, ``event_builder``, of 3,320 um
by 1,571.10 um in IHP SG13G2. It contains four hardened ``stub_finder`` partitions, 16 SRAMs of the kit
and the PLL ``clock_pll`` as a black box (instance ``u_pll``). The block uses all routing layers, up
to TopMetal2 for its supply, so nothing is routed over it. Its ports, formats and registers are
specified in *Event builder interface*.

The hand-off describes release 1.3 (run rel-8), the mended RTL (commit 3aae2b6). Under the release
bars, the partition gives SIGNOFF PASS on its 52% outline (variant ``eco3``, first signed off in run
rel-6) and the top on the 3,320 um by 1,571.10 um die (variant ``eco10``, first signed off in run
rel-7); the own checks that ``make signoff`` runs pass on both, and the stricter antenna deck finds
no gate over its bar at either level. Every LEF of the hand-off carries the antenna values of its
pins (see Views).

Views
-----

``make handoff`` builds every view from the final layouts of both levels into ``build/handoff``.
Generated views are not committed. It takes the top from
``build/event_builder/results/ihp-sg13g2/event_builder/eco10``, the last post-route repair round
(another folder by ``HANDOFF_TOP_RESULTS``),
the partition from its signed-off variant ``eco3`` in ``build/stub_finder``, and the partition's
abstract views with which the top was built and signed off from ``build/event_builder/partition``
(``make event_builder-abstract``, written from the partition's variant ``eco2``, whose LEF is that
of ``eco3``). Each step stops on a missing input. The target fails if the
partition handed off differs in size or pins from the abstract in the top. It ends with
``MANIFEST.txt``, which names the three sources and the scripts' commit and gives the size and
SHA-256 of every file. Scratch files go to ``build/handoff_scratch``, and ``make handoff-clean``
removes both folders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file, in ``event_builder/`` and ``stub_finder/``
     - contents
   * - ``LEVEL.gds``
     - layout of the final run. The top's holds the partitions and the kit's SRAMs merged, and an
       empty cell ``clock_pll`` at ``u_pll``, so the PLL's own layout must be merged there.
       ``LEVEL_gds.txt`` lists what the file contains.
   * - ``LEVEL.lef``
     - abstract with the outline, every pin on its layer, and obstructions over the whole block on
       every layer it uses, cut back around each pin by the layer's spacing. The top's PLL keep-out
       ring is obstructed on every layer and holds no pin. ``LEVEL_lef.txt`` lists the pins by edge
       and layer. Every signal pin carries the antenna values of the final database, described
       below the table.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model in func at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each
       written in its own session with that corner's SPEF, from the func constraints without
       driving cells and with clock source latency 0. ``LEVEL_lib.txt`` lists the arcs.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist, without and with supply pins, with the SRAMs, the partitions and the PLL as
       cells. Fillers, decaps and other cells without a signal pin are left out. The spare cells
       (``spare_*``) are in it, with their inputs on tie cells and their outputs open.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the final layout from sign-off's own extraction, one file for each corner
   * - ``sdc/``
     - the mode constraints (``event_builder_func.sdc``, ``_bypass.sdc``, ``_scan.sdc``, or for the
       partition ``stub_finder_func.sdc``, ``_bypass.sdc``, ``_scan.sdc``, each read with
       ``stub_finder_ports.sdc``, its table ``stub_finder_budgets.tcl`` and its output loads
       ``stub_finder_loads.sdc``), and sign-off's helper
       ``sdc.tcl``, which they source
   * - ``model_compare.txt``
     - top only, the slow model against flat timing of the routed top at nine ports

The antenna values of each signal pin in ``LEVEL.lef`` are derived from the final database by
``scripts/antenna_lef.tcl`` and ``scripts/antenna_lef.py``, and the partition's abstract in the top
(``make event_builder-abstract``) gets them the same way from the database it is written from. They
assume the single gate-oxide model (``ANTENNAMODEL OXIDE1``), and every area is in um2. An input's
``ANTENNAGATEAREA`` is the sum of the gate areas of every input that the pin's net reaches inside
the block, each as given in its cell's LEF (standard cells, SRAMs and, at the top, the partitions),
so it is the gate oxide over which charge collected at the next level is spread. An output's
``ANTENNADIFFAREA`` is the diffusion of the cell that drives it, and an input whose net carries
antenna diodes (``sg13g2_antennanp``) also has an ``ANTENNADIFFAREA``, the diodes' diffusion,
through which that charge can drain. Both are given on the pin's layer. ``ANTENNAPARTIALMETALAREA``
gives, for each metal layer that the net uses inside the block, the merged area of its wires, via
landings and pin shapes, and ``ANTENNAPARTIALCUTAREA`` the area of its via cuts on each cut layer.
OpenROAD's ``check_antennas`` and ``repair_antennas`` read only the largest gate area of the
default model and the largest diffusion area of a block's pin, so they judge the wires outside
the block without the metal inside it. Inputs that reach no gate (unused ``cfg_control`` and
``cfg_window`` bits of the partition) carry partial areas alone. Where a port's net reaches the PLL,
its pins count with the stand-in values of ``views/clock_pll.lef`` (0.5 um2 of gate on each input,
2.0 um2 of diffusion on each output), and the values must be derived again once the PLL's own views
arrive.

The constraints set every port delay from the mean clock arrival at the registers, which
``sdc.tcl`` measures on the propagated tree. They must therefore be read after the netlist and
parasitics, with the Tcl variable ``::clock_tree_built`` set to 1. Without it the AXI ports are
timed against ``clk_axi`` instead of the forwarded ``clk_axi_out`` and the port delays count from
an ideal clock. Each mode's files are read alone on the final database as part of the target.

Bypass and scan are timed from the netlist and SPEF with the SDC of that mode, since the timing
models cover func only. The SRAM views are those of the kit and are referenced by name
(``RM_IHPSG13_2P_256x32_c2_bm_bist``). The kit's fast SRAM model is characterized at -55 C, while
the standard cells' fast corner is at -40 C.

The top's timing model has arcs for the ``clk_ref`` ports only, ``pll_enable``, ``pll_config`` and
``pll_lock``. ``write_timing_model`` makes arcs only for clocks whose source is a port of the block,
and the top's other clocks start inside it (``clk_core`` at ``u_pll/clk_out``, ``clk_axi`` at the
AXI clock multiplexer). The model therefore has no arc for the links, ``fc_resync``, the
serializer, the scan or the AXI ports, and their timing is given by the budgets under Port timing
below. ``clk_axi_out`` appears as an arc from that output to itself, which OpenSTA drops on reading
with warning 1212. ``model_compare.txt`` shows which ports lack an arc. The partition's clock is its
port ``clk``, so the partition's models carry the arcs of its timed ports.

The PLL stand-in views are copied to ``clock_pll/`` with a ``README.txt`` that gives their contents
and figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file, in ``clock_pll/``
     - contents
   * - ``clock_pll.lef``
     - outline of 180 um by 150 um, signal pins on Metal3 at the east edge, ``VDD_PLL`` and
       ``VSS_PLL`` on TopMetal1 at the south edge, obstructions over the cell
   * - ``clock_pll_slow.lib``, ``clock_pll_typ.lib``, ``clock_pll_fast.lib``
     - interface timing at the three corners
   * - ``clock_pll_model.sv``
     - behavioural model for simulation

Pins
----

Exact positions are in ``event_builder.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - edge
     - layer
     - pins
   * - north
     - Metal4
     - ``fe0_data`` to ``fe7_data``, chip 0 at the west, each bit above the matching link pin of its
       partition. ``fc_resync`` above the channel between ``u_finder1`` and ``u_finder2``.
   * - east
     - Metal3
     - ``ser_start``, then ``ser_data[0]`` to ``ser_data[31]`` downward, at a pitch of 6.72 um
       below the partition row
   * - south
     - Metal2
     - from west to east at a pitch of 4.32 um, east of the PLL's keep-out ring: ``clk_ref``,
       ``pll_enable``, ``pll_config``, ``pll_bypass``, ``pll_lock``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, ``axi_aresetn``, the AXI write address,
       data and response pins, ``clk_axi_out``, the AXI read address and data pins
   * - south
     - TopMetal1
     - ``VDD_PLL`` and ``VSS_PLL``, below the PLL
   * - area
     - TopMetal2
     - ``VDD`` and ``VSS``, straps over the whole block

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - nets
     - pins
     - voltage
     - notes
   * - ``VDD``, ``VSS``
     - TopMetal2 straps, pairs at a 60 um pitch over the whole block
     - 1.2 V
     - core, SRAMs and partitions
   * - ``VDD_PLL``, ``VSS_PLL``
     - TopMetal1, 10 um wide, on the south edge below the PLL
     - 1.2 V
     - PLL only, 4 mA budget

``VDD_PLL`` and ``VSS_PLL`` are nets of their own. Each runs as one TopMetal1 strap from its pin
straight to the PLL's pin across the keep-out ring, and nothing else of the block connects to
it. The core grid stays out of the ring below TopMetal2. The supplies must be fed from a separate
source and must not be joined to the core grid, inside or outside the block. The isolation is
checked on the routed top by the project's PLL check, which passed on run ev-r3 (*Own layout and
timing checks*, Results on the routed top).

The static IR drop of 2% per rail (24 mV) is counted from the block's supply pins, PLL supply
included, with 1% in the partitions and 1% at the top. The PLL supply, at its 4 mA, is held to the
top's 12 mV, so each of its straps may have at most 3 ohm from its pin to the PLL.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - clock
     - dir
     - what the integrator provides or receives
   * - ``clk_ref``
     - in
     - 40.08 MHz bunch-crossing reference, in all modes. It drives the PLL, the PLL control
       registers and, in bypass, the core.
   * - ``scan_clk``
     - in
     - 25 MHz in scan, held low otherwise
   * - ``clk_axi_out``
     - out
     - AXI clock, half the core clock (60.12 MHz in func, 20.04 MHz in bypass), ``scan_clk`` in scan

The constraints name these clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - clock
     - source
     - period
     - modes
   * - ``clk_ref``
     - port ``clk_ref``
     - 24.95 ns
     - all
   * - ``clk_core``
     - ``u_pll/clk_out``, three times ``clk_ref``
     - 8.317 ns
     - func
   * - ``clk_axi``
     - ``u_clock_reset.u_axi_mux.u_cell/X``, core clock divided by 2
     - 16.634 ns, 49.9 ns
     - func, bypass
   * - ``clk_axi_out``
     - port ``clk_axi_out``, from ``clk_axi`` or ``clk_scan``
     - as its source
     - all
   * - ``clk_scan``
     - port ``scan_clk``
     - 40 ns
     - scan

The links, ``fc_resync``, ``ser_data`` and ``ser_start`` are timed against the core clock (120.24 MHz
in func, ``clk_ref`` in bypass). The link receivers and the serializer must therefore run at that
rate in fixed phase with ``clk_ref``. The clock tree adds up to 5.1 ns of insertion delay from the
PLL output, which is the serializer's budget, and the project's insertion check holds the routed
block to it. The tree is balanced so that the partitions' registers and the top's are clocked
together on average (*Event builder specification*, Clock tree).

``clk_axi_out`` runs only while the core clock runs, so in func it starts once the PLL gives its
clock. It is held low while ``rst_n`` and ``axi_aresetn`` are both low, and it keeps running through
a reset of one domain alone. The port is driven from the leaf of the AXI clock tree nearest it, so
its edge leaves the tree together with those of the AXI registers.

AXI clock phase
~~~~~~~~~~~~~~~

The AXI master must launch and capture on the rising edge of ``clk_axi_out`` as seen at the block's
pin. Its outputs may change from that edge on and must be stable 7.5 ns after it. The block's
outputs change no earlier than that edge and are stable 7.5 ns before the next one. The wire and
clock delays between the pin and the master's registers are the integrator's and must fit these
budgets in func and bypass.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 22 22 22

   * - mode
     - ``pll_bypass``
     - ``test_mode``
     - core clock
     - AXI clock
     - entered
   * - func
     - 0
     - 0
     - PLL, 120.24 MHz
     - 60.12 MHz
     - both low while ``rst_n`` and ``axi_aresetn`` are low, core reset released after lock
   * - bypass
     - 1
     - 0
     - ``clk_ref``
     - 20.04 MHz
     - ``pll_bypass`` set while ``rst_n`` and ``axi_aresetn`` are both low
   * - scan
     - any
     - 1
     - ``scan_clk``
     - ``scan_clk``
     - ``test_mode`` set while ``rst_n`` and ``axi_aresetn`` are both low

In scan ``scan_en`` high shifts the eight chains and low captures. Outside scan ``scan_en`` and
``scan_clk`` are held low. The sequences that enter each mode are given under Reset sequencing.

Port timing
-----------

The top's ports are timed by these budgets, which the integrator's side must meet. Delays of the
core clock count from the mean clock arrival at the core registers, and those of ``clk_ref`` from
its mean arrival at the registers that it clocks in the mode. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - ports
     - modes
     - clock
     - delay outside (ns)
   * - ``fe*_data``, ``fc_resync``, ``scan_in``
     - func, bypass
     - core clock
     - input 0 to 3.3
   * - ``ser_data``, ``ser_start``, ``scan_out``
     - func, bypass
     - core clock
     - output 0 to 4.2
   * - AXI inputs and outputs
     - func, bypass
     - ``clk_axi_out``
     - 0 to 7.5 each way
   * - ``pll_enable``, ``pll_config``
     - all
     - ``clk_ref``
     - input 0 to 10
   * - ``pll_lock``
     - all
     - ``clk_ref``
     - output 0 to 10
   * - ``scan_en``, ``scan_in``, ``fe*_data``, ``fc_resync``, ``rst_n``, ``axi_aresetn``,
       ``pll_bypass``
     - scan
     - ``clk_scan``
     - input 0 to 10
   * - ``scan_out``, ``ser_data``, ``ser_start``
     - scan
     - ``clk_scan``
     - output 0 to 10
   * - AXI inputs and outputs
     - scan
     - ``clk_axi_out``
     - 0 to 10 each way
   * - ``rst_n``, ``axi_aresetn``
     - func, bypass
     - none
     - at most 8.0 from the pin to any register, no hold check

Partition budgets
-----------------

Each ``stub_finder`` partition is signed off against the port budgets below, in the three modes
of the block, and the block's flat timing check holds every partition pin in each of the four
placements to the same figures. The table lives in ``constraints/stub_finder_budgets.tcl``, which
the partition's constraints and the flat check both read. The outside share counts from the mean
clock arrival at the partition's registers. For an input it is the latest arrival at the pin, and
for an output the part of the period that the outside keeps before the next capture edge. The
inside share is the rest of the period after 0.25 ns of setup uncertainty. Inputs may change from
the mean clock arrival on. The results (``stub_*``, ``event_*``) and ``scan_out`` hold their value
until 0.6 ns after the mean clock arrival in every mode, and every other output until the mean
clock arrival. The top's merger captures the results in gated registers whose clock comes up to
0.3 ns after the partition's at the fast corner, and the hold share keeps the delay cells for those
paths inside the partition instead of in the strip beside the PLL. Every input is driven by
``sg13g2_buf_4`` and loaded with 20 fF. Every output is loaded as given under Output loads.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - func outside / inside (ns)
     - bypass outside / inside (ns)
     - scan outside / inside (ns)
   * - links
     - ``fea_data``, ``feb_data``
     - in
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - resync
     - ``fc_resync``
     - in
     - 6.3 / 1.767
     - 6.3 / 18.40
     - 20.0 / 19.75
   * - neighbour inputs
     - ``west_in_*``, ``east_in_*``
     - in
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - neighbour outputs
     - ``west_out_*``, ``east_out_*``
     - out
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - configuration
     - ``cfg_window``, ``cfg_control``, ``cfg_commit``
     - in
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - configuration applied
     - ``cfg_applied``
     - out
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - reset
     - ``rst_n``
     - in
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - results
     - ``stub_*``, ``event_*``
     - out
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - scan inputs
     - ``scan_en``, ``scan_in``
     - in
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75
   * - scan outputs
     - ``scan_out``
     - out
     - 5.0 / 3.067
     - 5.0 / 19.70
     - 20.0 / 19.75

The block's flat timing check on the top of run rel-7 (the mended RTL, variant ``eco10``, with
sign-off's extraction of each level) gives these least margins to the budgets, in ns, with the port
that sets each (budget less arrival from the mean clock arrival for inputs, time left outside less
budget for outputs, read from each session's ``boundary.tsv`` by ``make checks-budget-margins``,
which writes this table). The least is ``u_finder2`` ``event_tag[1]`` in func at the slow corner,
+0.081 ns; release 1.2's least was +0.195 ns (``u_finder2`` ``event_late[2]``) and release 1.1's
+0.435 ns:

.. table written by scripts/budget_margins.py from the flat timing sessions of run rel-7 (commit 7b8861e), top variant eco10 and partition variant eco3 with sign-off's extraction of each level

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``u_finder0`` (west)
     - ``u_finder1``
     - ``u_finder2``
     - ``u_finder3`` (east)
   * - func, slow
     - +0.107 (``event_tag[1]``)
     - +0.161 (``event_tag[1]``)
     - +0.081 (``event_tag[1]``)
     - +0.174 (``stub_chip[4]``)
   * - func, fast
     - +1.388 (``scan_in[1]``)
     - +1.207 (``scan_in[1]``)
     - +1.373 (``scan_in[0]``)
     - +1.161 (``scan_in[0]``)
   * - bypass, slow
     - +0.836 (``scan_in[1]``)
     - +0.440 (``scan_in[1]``)
     - +0.959 (``scan_in[0]``)
     - +0.644 (``scan_in[0]``)
   * - bypass, fast
     - +1.373 (``scan_in[1]``)
     - +1.192 (``scan_in[1]``)
     - +1.358 (``scan_in[0]``)
     - +1.146 (``scan_in[0]``)
   * - scan, slow
     - +6.546 (``scan_en``)
     - +5.930 (``scan_en``)
     - +6.150 (``scan_en``)
     - +5.604 (``scan_en``)
   * - scan, fast
     - +8.770 (``scan_en``)
     - +8.481 (``scan_en``)
     - +8.553 (``scan_en``)
     - +8.409 (``scan_en``)

Where legalization could not place a partition output's buffer beside the pin, the pin drives the
net to it. The sixth repair round (``eco6``) routes those nets that are longer than 100 um at twice
the spacing (26 nets): ``u_finder0``'s ``event_corrected[1]``, whose 211 um net loads the pin with
189 fF, 121 fF of it coupling, against the 20 fF that the budget assumes, went from 0.131 ns over
its budget to 0.221 ns within it (*Levelled strip, gated branches and repair at global route*,
sign-off of that round). Those buffers and spacings were made for outputs driven by
``sg13g2_buf_1`` at 20 fF. With the loads under Output loads, the top's first repair round
buffers a partition output only where its net, on sign-off's extraction of the routed top, loads
the pin with more than the partition's view assumes, and the sixth round then respaces only the
nets of those buffers. On rel-3's routed top no output is over its load.

``fc_resync`` reaches the four partitions from one pin of the block, across the die, so it has the
larger outside share. The partition takes it into one register placed right below its pin.
Scan runs at 40 ns, and half of the period on each side covers the block's 10 ns pin budgets in
scan and its wires to the four partitions.

Output loads
~~~~~~~~~~~~

The partition's view assumes at each output the load that the top puts on it, and its output
buffer is sized for that load. The loads are set one port at a time in
``constraints/stub_finder_loads.sdc``, which ``make partition-loads`` writes from a routed top. The
load of a port is the worst over ``u_finder0`` to ``u_finder3`` of the capacitance that the pin
drives (wire and load pins, on sign-off's slow extraction), taken from the top's last repair round
and from its routed base, times 1.25 and at least 20 fF. Where the last round has put a buffer
beside the partition's pin (``partition_output_N``), that round's figure is only the buffer's
input, so only the base counts for that pin. The 25% is for a new layout of the top. Between
rel-3's base and ``eco7``, 638 of the 651 unbuffered nets over 1 fF changed their load by less
than 20%, and the largest change was 45% (``u_finder0``'s ``stub_address[48]``, 58 fF to 85 fF).
Each output buffer is the smallest of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` that drives its load
at a quarter of its capacitance limit at the slow corner (``flow/stub_finder/outputs.tcl``).

The committed file is written from run rel-3 and gives these loads:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - count
     - load (pF)
     - largest at
   * - neighbour outputs
     - ``west_out_*``, ``east_out_*``
     - 54
     - 0.020 to 0.035
     - ``east_out_valid[2]``
   * - configuration applied
     - ``cfg_applied``
     - 1
     - 0.457
     - ``cfg_applied``
   * - results
     - ``stub_*``
     - 116
     - 0.020 to 0.284
     - ``stub_address[34]``
   * - results
     - ``event_*``
     - 21
     - 0.175 to 0.517
     - ``event_late[1]``
   * - scan outputs
     - ``scan_out``
     - 2
     - 0.054 to 0.083
     - ``scan_out[1]``

A top in which a partition output drives more than the load in this file must buffer that output
beside the pin, or the partition's budget does not hold for it. A net within its load needs no
buffer for the partition's sake.

Reset sequencing
----------------

In func the block is started in this order:

1. Power up with ``rst_n``, ``axi_aresetn`` and ``pll_enable`` low, ``pll_bypass``, ``test_mode`` and
   ``scan_en`` low, and ``clk_ref`` running. The reference domain has no reset and is defined after
   two ``clk_ref`` cycles.
2. Set ``pll_config`` and then raise ``pll_enable``.
3. Wait for ``pll_lock``.
4. Release ``rst_n``. The core leaves reset once the lock, synchronized to the core clock, is high,
   so ``rst_n`` may also be released earlier.
5. Release ``axi_aresetn``, then write ``WINDOW_p``, ``CONTROL_p`` and ``COMMIT_p``.
6. Send ``fc_resync`` with the link words aligned to it. Blocks follow from block 0.

A loss of lock in func leaves the core clock undefined. ``rst_n`` must then be asserted and the
sequence repeated from step 2, with ``pll_enable`` low while ``pll_config`` changes. A core reset
alone leaves the PLL pins unchanged, but the configuration must be committed again after it.

In bypass ``pll_bypass`` is set while ``rst_n`` and ``axi_aresetn`` are both low, the core runs on
``clk_ref``, the release does not wait for the lock and the PLL may stay disabled. Links and
serializer then run at 40.08 MHz.

In scan ``test_mode`` is set while ``rst_n`` and ``axi_aresetn`` are both low. All scanned registers
and ``clk_axi_out`` run on ``scan_clk``, and ``rst_n`` drives the resets directly. With ``scan_en``
high, ``scan_in[i]`` shifts to ``scan_out[i]`` through eight chains. The PLL control registers stay
on ``clk_ref`` off the chains, so the PLL pins keep their values through scan. To leave scan,
``rst_n`` and ``axi_aresetn`` are asserted, ``test_mode`` is lowered, and the func sequence follows.

Static pins
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - rule
   * - ``pll_bypass``, ``test_mode``
     - changed only while ``rst_n`` and ``axi_aresetn`` are both low
   * - ``pll_config``
     - changed only while ``pll_enable`` is low
   * - ``pll_enable``
     - may rise at any time, taken on ``clk_ref``. Lowering it stops the core clock in func, so it
       is lowered only while ``rst_n`` is low.
   * - ``scan_en``, ``scan_clk``
     - low outside scan

Assumptions
-----------

The figures below are marked where they are estimates rather than requirements or results.

- Sign-off's IR analysis feeds ``VDD`` and ``VSS`` at every TopMetal2 strap and the PLL supply at
  its two pins, not at real bumps or pads. The drop of the chip's grid from its bumps or pads to
  the block's straps is outside the block's 2% and must be added at integration.
- The PLL views are the project's stand-ins, written to the PLL's interface. The outline and pin
  positions, the 1.5 ns setup and 0.5 ns hold at ``enable`` and ``config``, and the 4 mA draw are
  estimates until the PLL's own views arrive, and timing, layout and IR drop must then be checked
  again. The core's TopMetal2 straps pass over the PLL, and its layout must allow them.
- PLL jitter is taken as part of the 250 ps setup uncertainty (estimate).
- The split of the 5.1 ns insertion delay into 3.0 ns in the top and 1.6 ns in a partition is an
  estimate. The 5.1 ns limit is the requirement.
- Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load (estimate of the chip's
  drivers and loads).
- The top's timing in sign-off and in its models rests on the partition's abstract views. The
  rows of ``model_compare.txt`` that pass through a partition are marked as estimates.
- The fast corner uses the kit's fast SRAM model, characterized at -55 C.

What the integrator provides
----------------------------

- the core supply on the TopMetal2 straps and a separate 1.2 V PLL supply of at least 4 mA on the
  two south pins, with the drop up to those pins counted outside the block's budget
- ``clk_ref`` at 40.08 MHz, and ``scan_clk`` at 25 MHz for test
- word-aligned links on the north edge, chip 0 at the west, with ``fc_resync`` one cycle before word
  0 of crossing 0, and a serializer on the east edge, both within the port budgets above
- an AXI4-Lite master on ``clk_axi_out``, within the 7.5 ns budgets
- the reset sequence and the static pins above
- the layout of ``clock_pll``, merged into the block's GDS at ``u_pll``, and the PLL's own views,
  against which the block is checked again
