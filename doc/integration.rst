Event builder integration notes
===============================

The event builder is handed to chip integration as one hard block, ``event_builder``, of 3,320 um
by 1,571.10 um in IHP SG13G2. It contains four hardened ``stub_finder`` partitions, 16 SRAMs of the kit
and the PLL ``clock_pll`` as a black box (instance ``u_pll``). The block uses all routing layers, up
to TopMetal2 for its supply, so nothing is routed over it. Its ports, formats and registers are
specified in *Event builder interface*.

Views
-----

All views are built by make from a clean checkout. Generated views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - layout of ``event_builder`` with the partitions and the kit's SRAMs merged. The cell
       ``clock_pll`` holds no layout, and the PLL's GDS must be merged at integration.
   * - LEF abstract
     - outline, pins with their layers and obstructions on all layers
   * - Liberty
     - timing model of the block in func, one file for each corner (``slow_1p08V_125C``,
       ``typ_1p20V_25C``, ``fast_1p32V_m40C``), each written in its own session
   * - netlist
     - final Verilog netlists of ``event_builder`` and ``stub_finder``, with the SRAMs and the PLL as
       cells
   * - SPEF
     - parasitics of each level extracted from the final layout, at maximum and minimum RC
   * - SDC
     - constraints of the top for each mode (func, bypass, scan) and the port budgets of the
       partition
   * - PLL views
     - ``views/clock_pll.lef``, ``views/clock_pll_slow.lib``, ``views/clock_pll_typ.lib``,
       ``views/clock_pll_fast.lib``, the behavioural model ``views/clock_pll_model.sv`` and the port
       stub ``rtl/clock_pll.sv``

Bypass and scan are timed from the netlist and SPEF with the SDC of that mode. The SRAM views are
those of the kit and are referenced by name (``RM_IHPSG13_2P_256x32_c2_bm_bist``). The kit's fast SRAM
model is characterized at -55 C, while the standard cells' fast corner is at -40 C.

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
     - TopMetal2 straps over the whole block
     - 1.2 V
     - core, SRAMs and partitions
   * - ``VDD_PLL``, ``VSS_PLL``
     - south edge, below the PLL
     - 1.2 V
     - PLL only, 4 mA budget

``VDD_PLL`` and ``VSS_PLL`` must be fed from a separate supply and must not be joined to the core grid,
inside or outside the block. The static IR drop of 2% per rail is counted from the block's supply
pins, PLL supply included, with 1% in the partitions and 1% at the top. The drop of the chip's own
grid up to the pins is outside that budget.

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

The links, ``fc_resync``, ``ser_data`` and ``ser_start`` are timed against the core clock (120.24 MHz
in func, ``clk_ref`` in bypass). The link receivers and the serializer must therefore run at that
rate in fixed phase with ``clk_ref``. The clock tree adds up to 5.1 ns of insertion delay from the
PLL output, which is the serializer's budget, and the flat timing run reports the figure.

``clk_axi_out`` runs only while the core clock runs, so in func it starts once the PLL gives its
clock. It is held low while ``rst_n`` and ``axi_aresetn`` are both low, and it keeps running through
a reset of one domain alone.

AXI clock phase
~~~~~~~~~~~~~~~

The AXI master must launch and capture on the rising edge of ``clk_axi_out`` as seen at the block's
pin. Its outputs may change from that edge on and must be stable 7.5 ns after it. The block's
outputs change no earlier than that edge and are stable 7.5 ns before the next one. The wire and
clock delays between the pin and the master's registers are the integrator's and must fit these
budgets in func and bypass.

Partition budgets
-----------------

Each ``stub_finder`` partition is signed off against the port budgets below, in the three modes
of the block, and the block's flat timing check holds every partition pin in each of the four
placements to the same figures. The table lives in ``constraints/stub_finder_budgets.tcl``, which
the partition's constraints and the flat check both read. The outside share counts from the mean
clock arrival at the partition's registers. For an input it is the latest arrival at the pin, and
for an output the part of the period that the outside keeps before the next capture edge. The
inside share is the rest of the period after 0.25 ns of setup uncertainty. Inputs may change from
the mean clock arrival on, and outputs must hold until it. Every input is driven by
``sg13g2_buf_4`` and every pin is loaded with 20 fF.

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

``fc_resync`` reaches the four partitions from one pin of the block, across the die, so it has the
larger outside share. The partition takes it into one register placed right below its pin.
Scan runs at 40 ns, and half of the period on each side covers the block's 10 ns pin budgets in
scan and its wires to the four partitions.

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

In bypass ``pll_bypass`` is set while ``rst_n`` is low, the core runs on ``clk_ref``, the release does
not wait for the lock and the PLL may stay disabled. Links and serializer then run at 40.08 MHz.

In scan ``test_mode`` is set while ``rst_n`` is low. All scanned registers and ``clk_axi_out`` run on
``scan_clk``, and ``rst_n`` drives the resets directly. With ``scan_en`` high, ``scan_in[i]`` shifts
to ``scan_out[i]`` through eight chains. The PLL control registers stay on ``clk_ref`` off the
chains, so the PLL pins keep their values through scan. To leave scan, ``rst_n`` is asserted,
``test_mode`` is lowered, and the func sequence follows.

Static pins
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - rule
   * - ``pll_bypass``, ``test_mode``
     - changed only while ``rst_n`` is low
   * - ``pll_config``
     - changed only while ``pll_enable`` is low
   * - ``pll_enable``
     - may rise at any time, taken on ``clk_ref``. Lowering it stops the core clock in func, so it
       is lowered only while ``rst_n`` is low.
   * - ``scan_en``, ``scan_clk``
     - low outside scan

What the integrator provides
----------------------------

- the core supply on TopMetal2 and a separate 1.2 V PLL supply of at least 4 mA on the south pins
- ``clk_ref`` at 40.08 MHz, and ``scan_clk`` at 25 MHz for test
- word-aligned links on the north edge, chip 0 at the west, with ``fc_resync`` one cycle before word
  0 of crossing 0, and a serializer on the east edge
- an AXI4-Lite master on ``clk_axi_out``, within the 7.5 ns budgets
- the reset sequence and the static pins above
- the layout of ``clock_pll``, merged into the block's GDS
