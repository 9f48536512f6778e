Event builder specification
===========================

The event builder is the strip-cluster event builder of a tracker concentrator ASIC in IHP
SG13G2. One concentrator serves a half-module of eight front-end strip chips. Each chip sends one
48-bit frame per bunch crossing on a 16-bit link. The block stores the clusters of each chip by
crossing, pairs inner with outer clusters into stubs as each crossing closes, ranks the stubs by
bend and streams them to the serializer in 768-bit blocks of eight crossings. It is a
fixed-latency pipeline without back-pressure, clocked at 120.24 MHz by a PLL that triples the
40.08 MHz bunch-crossing reference.

The front-end chips and their stub logic are described in *CBC2: a microstrip readout ASIC with
coincidence logic for trigger primitives at HL-LHC*. The width cut, the offset-corrected window and
the exchange with neighbouring chips follow its sections 2.3.1, 2.3.2 and 2.3.4, applied here to
cluster words instead of strips. The binding targets are those of the block's *Requirements*.
Ports, word formats and registers are specified in *Event builder interface*.

Data flow
---------

The links enter four identical partitions (``stub_finder``, instances ``u_finder0`` to
``u_finder3``). Partition p serves chip 2p, called chip A, and chip 2p+1, called chip B. Frames are
word-aligned by the link receivers outside the block. A one-cycle pulse on ``fc_resync`` marks the
cycle before word 0 of crossing 0 on all links and restarts the crossing count everywhere.

In each partition a frame decoder per chip assembles the three words of a frame, checks its
crossing tag and splits it into three cluster words. A cluster carries a crossing offset, because
it can arrive up to 15 crossings late. The decoder hands it to the chip's
cluster ring, which keeps 64 crossings of up to ``CLUSTERS`` clusters in two interleaved SRAM banks, one
cluster per word with SEC-DED.

A crossing closes once the last frame that can still carry its clusters has arrived. The ring
reads the crossing's stored clusters and corrects them, and the clusters of the last two frames,
which are not yet written at that time, are forwarded to the close. The correlator applies the
width cut, exchanges the outer clusters nearest each chip edge with the neighbouring chips (across
partition boundaries too) and pairs each seed with the outer cluster of smallest bend in its
window. The eight stiffest stubs of the two chips are ranked by an eight-entry bitonic network and
leave the partition on the stub bus, which is held for the crossing's three cycles.

The top merges the four ranked lists of each crossing, four stubs per cycle, and the block builder
fills 40 slots in crossing order. Every 24 cycles one block leaves on ``ser_data``, 32 bits per
cycle, with ``ser_start`` on its first word. The top also holds the PLL, the clock and reset
logic, the AXI4-Lite registers and the event counters.

Partitions and units
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 6 66

   * - unit
     - level
     - count
     - function
   * - ``frame_decoder``
     - partition
     - 2
     - assembles frames, checks the tag, applies the late and overflow tests, writes the ring
   * - ``cluster_ring``
     - partition
     - 2
     - slot counts, SEC-DED encoding, close read, correction, forwarding, error injection
   * - ``sram_2p_256x32``
     - partition
     - 4
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A writes and port B reads
   * - ``correlator``
     - partition
     - 1
     - width cut, edge export and import, window match, bend select, selection of the eight
       stiffest
   * - ``stub_sorter``
     - partition
     - 1
     - eight-entry bitonic network, six compare-exchange stages in three pipeline stages
   * - ``finder_control``
     - partition
     - 1
     - crossing counter, active and four configuration sets, event counts to the top
   * - ``clock_reset``
     - top
     - 1
     - clock multiplexers, divide-by-2 for ``clk_axi``, reset synchronizers of each domain
   * - ``clock_pll``
     - top
     - 1
     - PLL black box, instance ``u_pll``
   * - ``pll_control``
     - top
     - 1
     - ``pll_enable`` and ``pll_config`` registered on ``clk_ref``, lock synchronizers
   * - ``stub_merger``
     - top
     - 1
     - queues the four ranked lists of a crossing and merges four stubs per cycle
   * - ``block_builder``
     - top
     - 1
     - fills the 40 slots, forms the header, streams 24 words from a second buffer
   * - ``axi_registers``
     - top
     - 1
     - AXI4-Lite slave, staging and commit registers, status, counter reads
   * - ``event_counters``
     - top
     - 1
     - 16-bit saturating counters on ``clk_core``

``CLUSTERS`` is the sizing parameter of the partition (clusters per crossing per chip, 4 to 6). The
design is built with ``CLUSTERS`` = 4, the default in the RTL, and the top does not override it. Of
the permitted values it comes nearest the planned 15,000 cells per partition at the first
synthesis (the README gives the counts and the run). SRAMs,
clock gates, clock multiplexers and synchronizers are instantiated only through the wrappers
``sram_2p_256x32``, ``clock_gate``, ``clock_mux``, ``synchronizer`` and ``reset_synchronizer``.

Processing rules
----------------

These rules fix what the block computes. The reference model and the testbench apply them
exactly as written.

Frames and clusters
~~~~~~~~~~~~~~~~~~~

The crossing number c counts frames since the last ``fc_resync`` in 24 bits and wraps. The frame of
crossing c has its words at the pins in cycles r+1+3c, r+2+3c and r+3+3c after an ``fc_resync`` in
cycle r. The tests below are applied in this order to each frame and to its clusters 0, 1 and 2.

1. A frame whose tag differs from c mod 8 is dropped whole and counted once as a tag error of its
   chip. The crossing number still advances.
2. A cluster word with address 254 or 255 is empty. It is neither stored nor counted.
3. A cluster with offset o targets crossing t = c - o. It is late, dropped and counted as late if
   o exceeds ``max_late`` of the configuration set of t's block, or if o exceeds the number of
   crossings since the last ``fc_resync`` (t would lie before crossing 0). That number is counted
   without the 24-bit wrap, so the second test no longer drops anything after crossing 15.
4. Otherwise the cluster takes the next free slot of crossing t, in arrival order (frame order,
   then cluster 0, 1, 2). A cluster that finds ``CLUSTERS`` slots taken is dropped and counted as an
   overflow of its chip.

Ring
~~~~

Slot k of crossing t is kept in bank k mod 2 at address {t mod 64, k div 2}. Each word holds one
cluster (address, width and layer) under a (32,26) SEC-DED code. The ring keeps a slot count for
each of the 16 open crossings, indexed by t mod 16. The count is the only test of whether a word is
valid, so words at or above it are neither read nor decoded nor counted. The counts are cleared by
the core reset and by ``fc_resync``, and the count of crossing t is cleared after its close, before
frame t+16 can target crossing t+16.

Crossing t closes once frame t+15 has arrived. Clusters from frames t to t+13 are written to the
ring and read back at the close, over three cycles from both banks. Clusters from frames t+14 and
t+15 are forwarded to the close and never read back, so a read and a write never meet on one word.
A read-back word with a single error is corrected and counted as corrected. A word with a double
error drops its cluster and is counted as uncorrectable. Forwarded clusters are not counted here.

Error injection is part of the configuration set of the target crossing's block and acts on all
words written to the ring for that crossing. Mode 1 flips stored data bit 0, mode 2 flips data bits
0 and 1, and modes 0 and 3 inject nothing. A forwarded cluster is not affected.

Correlator
~~~~~~~~~~

The width cut ``cut`` keeps clusters whose width code plus one is at most ``cut`` for values 1 to 4.
Values 0 and 5 to 7 turn the cut off. The cut is applied to inner and outer clusters before any
other step, edge export included, each partition with its setting.

Seeds are the inner clusters that pass the cut. The candidates of a seed of chip k are the outer
clusters of chip k that pass the cut, the east export of chip k-1 with 254 subtracted from each
address, and the west export of chip k+1 with 254 added. The west export of a chip is the (up to)
three outer clusters with the lowest addresses after its cut, the east export the three with the
highest. Chips -1 and 8 do not exist, so the outer neighbour inputs of ``u_finder0`` and ``u_finder3``
are tied to empty. A neighbour's outer cluster that is not exported is not a candidate.

A chip has two halves, addresses 0 to 126 and 127 to 253. The seed's half selects the window
half-width W (0 to 7) and the offset O (-8 to 7) of that half. The bend is candidate - seed - O in
half-strips. A candidate is in the window if the absolute bend is at most W. The seed takes the
candidate of smallest absolute bend and, on a tie, the negative bend. A seed without candidate
gives no stub, and several seeds may share a candidate. A stub is the chip, the seed address and
the bend, which lies in -7 to 7.

Ranking
~~~~~~~

Stubs are ordered by the key {absolute bend, chip, address, sign}, with the negative bend first
where the rest is equal. The smaller key is the stiffer stub. Stubs equal in all four fields are
identical, so the order is total. The two chips of a partition give up to 2 x ``CLUSTERS`` stubs per
crossing. The eight stiffest are kept and ranked on the stub bus, and the rest are dropped and
counted (``STUB_DROP_p``). At ``CLUSTERS`` = 4 no more than eight stubs can arise, so nothing is
dropped there and ``STUB_DROP_p`` stays at 0.

Blocks
~~~~~~

Block b holds crossings 8b to 8b+7 of the count since the last ``fc_resync``. One block leaves every
24 cycles, also when it is empty. It holds all kept stubs of its crossings, in crossing order and,
within a crossing, stiffest first over all four partitions, with the chip number taken as 0 to 7.
There is no limit per crossing. The first 40 stubs fill slots 0 to 39. Stubs beyond 40 are dropped,
counted in ``BLOCK_DROP`` and set the block overflow flag. The finder overflow flag is set when a
partition dropped stubs in one of the block's crossings. Unused slots are zero.

The latency L is counted from word 0 of crossing 8b's frame at the pins to ``ser_start`` of block b
at the pins. L is the same for all blocks and must not exceed 90 cycles. Block b therefore starts
in cycle r+1+24b+L after an ``fc_resync`` in cycle r. The plan gives L = 89 (Timing).

Configuration
~~~~~~~~~~~~~

Each partition has its staging registers ``WINDOW_p`` and ``CONTROL_p`` in the AXI domain. A write to
``COMMIT_p`` copies them into committed registers at that write and sends one ``cfg_commit`` cycle
to the partition, which captures the committed values as its active set. Staging writes after the
commit write are not part of that commit.

The partition keeps four configuration sets S[0] to S[3]. When word 0 of crossing 8b reaches the
partition's input register, S[b mod 4] is loaded from the active set. All units use S[b mod 4] for
the crossings of block b. The decoder takes ``max_late`` and the injection mode from the set of the
cluster's target crossing, and the correlator takes its set with the crossing's data at the close
read. A crossing can close up to two blocks after its block started, so four sets cover the
oldest open block, the two after it and the one being loaded. No crossing is ever processed with a
mix of settings, and a setting written over several AXI writes changes at one crossing.

A commit therefore applies from the first block that has not started to arrive at the partition.
At the pins, let the commit write take place in core cycle k, at the ``clk_axi`` edge of the later
of its AW and W handshakes. From then on the commit is applied with the values it committed,
whatever the AXI reset does, and each block whose word 0 is at the pins in cycle k+8 or later uses
them (or those of a later commit). A block whose word 0 is at the pins in cycles k+1 to k+7 may use
them or not, and ``COMMIT_p`` reports the block number at which the commit was applied. A second
commit before the first is applied replaces it, and only the block that takes the second is
reported (*Event builder interface*, Where requests meet). A commit written before the first
``fc_resync`` applies from block 0.

At reset each half window has W = 3 and O = 0, the cut is off, ``max_late`` is 15 and injection is
off.

Timing
------

Latency
~~~~~~~

Cycles are counted from word 0 of crossing N's frame at the pins (cycle 0), and a value is given in
the cycle in which it stands in a register. The worst case is the first crossing of a block,
because its header waits for the block's last crossing N+7, which closes after frame N+22.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycle
   * - frame N+20, the last one stored for N+7, written to the ring
     - 66
   * - frame N+22 at the pins
     - 66 to 68
   * - close read of N+7 issued to both banks, one slot pair per cycle (pairs 0 to 2 at ``CLUSTERS`` = 6)
     - 68 to 70
   * - frame N+22 in the partition input register and decoded
     - 70
   * - stored clusters of N+7 registered at the SRAMs, corrected, joined by the forwarded clusters of
       frames N+21 and N+22
     - 72
   * - width cut and edge export register
     - 73
   * - neighbour import register
     - 74
   * - window match and bend select
     - 76
   * - selection of the eight stiffest
     - 78
   * - bitonic network, first two of its three stages
     - 80
   * - partition output register, the network's third stage (``stub_strobe``)
     - 81
   * - top input register
     - 82
   * - lists of N+7 queued at the merger, their stub count taken from the valid bits
     - 83
   * - first four stubs of N+7 merged, block count and overflow flags final
     - 84
   * - up to twelve stubs of N+7 appended, four per cycle
     - 87
   * - block handed to the second buffer, header formed
     - 88
   * - word 0 in the output register, ``ser_start`` and header at the pins
     - 89

The bound is 90 cycles, so the pipeline has one cycle in hand. A stage added anywhere must be paid
for elsewhere. By unit, the decoder takes cycles 69 and 70, the ring 68 to 72, the correlator 73 to
76, the selection of eight 77 and 78, the sorter 79 to 81, the merger 82 to 84 and the block builder
85 to 89. In the partition, ``stub_strobe`` of crossing c is at the output in cycle w+15, where
w is the cycle in which word 0 of frame c+15 is at the pins.

The header does not wait for the slots, because its stub count comes from the valid bits. Stubs of
N+7 beyond the twelfth are written into the second buffer while it streams. The merger gives four
stubs (72 bits) per cycle against 32 bits per cycle of the stream, and slot 0, the earliest that a
stub of N+7 can take, leaves in word 1 in cycle 90, so each slot is filled before its word leaves.
The merger spends cycles only on stubs that still find a slot, at most 40 per block.

The bench run workload measures L (``latency_cycles``).

Throughput
~~~~~~~~~~

A chip delivers one frame every three cycles, and each unit keeps that rate without a stall. A
frame carries at most three clusters, which are written one per cycle from the cycle in which it is
decoded, on the write ports of the two banks. A close reads at most six words, two per cycle
over three cycles on the read ports. The correlator, the sorter and the stub bus handle one crossing
every three cycles, the merger gives four stubs per cycle, and the block builder streams one word
per cycle, 24 words for the 24 cycles of eight crossings. The bench run workload measures the rate
(``cycles_per_frame``).

Budgets
~~~~~~~

The clock period is 8.317 ns. Uncertainty is 250 ps for setup, PLL jitter included, and 50 ps for
hold, in all modes. Port budgets count from the mean clock arrival at the registers, which is the
sign-off convention, so the insertion delay cancels on all port paths.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - path
     - budget
     - inside
   * - link and ``fc_resync`` inputs
     - 3.3 ns outside, then the top wire and the partition input register
     - 4.77 ns
   * - ``ser_data``, ``ser_start``
     - 4.2 ns outside, output register near the east edge
     - 3.87 ns
   * - AXI4-Lite, func
     - 7.5 ns each way against ``clk_axi_out`` (16.634 ns)
     - 8.88 ns
   * - partition ports
     - 5.0 ns outside on each input and output, all four placements
     - 3.07 ns
   * - neighbour links
     - register to register across a 40 um channel in one cycle
     - 8.07 ns
   * - stub bus
     - partition output register to top input register
     - 8.07 ns
   * - scan ports
     - 10 ns each way against ``clk_scan`` (40 ns)
     - 29.75 ns
   * - PLL ``enable`` and ``config``
     - 1.5 ns setup and 0.5 ns hold to ``ref_clk`` at the PLL pins, from registers on ``clk_ref``
     - 23.2 ns

The link path leaves 1.7 ns of the partition's 5.0 ns outside budget for the top wire, against the
0.2 ns planned for the straight 40 um run from the north pins, so the partition budget holds in all
four placements and leaves room for the wider fan-out of ``fc_resync``. Inputs have a minimum input
delay of 0, so the 129 link and resync inputs need a little hold repair.

Memories
--------

Each partition holds four SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``), two banks for each chip, 16 in
all. Port A writes and port B reads. The BIST pins are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1
and the bit masks are tied to all ones. At ``CLUSTERS`` = 4 the ring uses two of every four words
(k div 2 is 0 or 1), and three at ``CLUSTERS`` = 6. The macro has no conflict handling, which is why the ring does not read a word in
the cycle in which it is written (forwarding, above).

The read path binds. At the slow corner the clock-to-output is 5.25 ns of the 8.317 ns period, so
read data is registered next to the macro and decoded in the next cycle. Input hold at the slow
corner is up to 1.03 ns. The SRAM clock pins are therefore driven 0.8 ns ahead of the registers'
mean clock arrival, each SRAM from a buffer of its own (Clock tree). With 5% OCV on both branches a
lead of 0.6 ns left ``A_DIN`` about 0.18 ns short, and 0.8 ns covers it with the driving register's
clock-to-output. Any rest is repaired with delay cells on the write path, which keeps over 5 ns of
setup slack. The early clock adds the same 0.8 ns to the read path, which leaves about 3 ns for the
wire to the read register. The kit's fast model of this SRAM is characterized at -55 C, not -40 C
as the standard cells, and it is used as the SRAM view of the fast corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - clock
     - period
     - source
     - modes
   * - ``clk_core``
     - 8.317 ns
     - PLL output ``u_pll/clk_out``, three times ``clk_ref``
     - func
   * - ``clk_ref``
     - 24.95 ns
     - pin ``clk_ref``, also the core clock in bypass
     - func, bypass
   * - ``clk_axi``
     - 16.634 ns, 49.9 ns
     - core clock divided by 2, forwarded on ``clk_axi_out``
     - func, bypass
   * - ``clk_scan``
     - 40 ns
     - pin ``scan_clk``, clocks all scanned registers
     - scan

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 20 24

   * - mode
     - ``pll_bypass``
     - ``test_mode``
     - core registers
     - AXI domain
     - core reset release
   * - func
     - 0
     - 0
     - ``clk_core`` from the PLL
     - ``clk_axi``, 60.12 MHz
     - after the synchronized lock
   * - bypass
     - 1
     - 0
     - ``clk_ref``
     - ``clk_axi``, 20.04 MHz
     - without lock
   * - scan
     - any
     - 1
     - ``clk_scan``
     - ``clk_scan``
     - ``rst_n`` direct

Two ``clock_mux`` instances beside the PLL select the core clock, ``u_bypass_mux`` (PLL output or
``clk_ref`` by ``pll_bypass``) and then ``u_test_mux`` (``scan_clk`` by ``test_mode``). A toggle
register on the core clock (``axi_divider``) divides it by 2, and a third ``clock_mux``,
``u_axi_mux``, selects ``scan_clk`` for the AXI domain in scan. The SDC puts the generated clock
``clk_axi`` on that multiplexer's output, and ``clk_axi_out`` forwards it on the south edge among
the AXI pins. The AXI ports are timed against the forwarded clock in every mode, which carries
``scan_clk`` in scan. ``clk_axi`` is synchronous to the core clock, so the counters and the
configuration cross between the two domains as ordinary timed paths. The partitions use the same
clock name as the top in each mode.

The divider is cleared only while ``rst_n`` and ``axi_aresetn`` are both low, so a reset of one
domain alone never stops ``clk_axi_out``. Its release is synchronized to the core clock, so
``clk_axi_out`` shows no pulse shorter than one core period, provided that ``pll_bypass`` and
``test_mode`` change only while ``rst_n`` and ``axi_aresetn`` are both low.

Registers that update once per crossing are clock-gated by the crossing phase through
``clock_gate``, whose test enable is driven by ``scan_en``.

The PLL needs ``config`` and ``enable`` 1.5 ns before and 0.5 ns after the rising edge of its
reference. ``pll_control`` registers both on ``clk_ref``, next to the PLL, without reset and off the
scan chains, so the PLL pins are met by timing in all modes and do not move in scan or on a core
reset. ``lock`` is asynchronous. It is synchronized by two registers into ``clk_ref``, which drive
``pll_lock``, and by two registers into the core clock, which drive the core reset release and
``STATUS``.

Clock tree
----------

The top's tree is built with the partitions in place and is balanced to them, so that the mean
clock arrival at the top's core registers, from which the top's port budgets count, is the same as
that at the partitions' registers, from which the partition budgets count. Balancing is done in
func at the slow corner. Everything below ``u_test_mux`` is shared by the three modes, and two
delay chains keep the ``clk_ref`` registers and the AXI registers level with the core in bypass
and scan.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - instances
     - cells
     - place and purpose
   * - ``u_clock_reset.u_*_mux.u_cell``
     - ``sg13g2_mux2_2``
     - bypass, test and AXI multiplexers, fixed 34 um east of the PLL (4 um outside its keep-out
       ring) in the three rows from the level of ``clk_out`` upward
   * - ``clk_trunk_*``
     - ``sg13g2_buf_16``
     - partition trunk along the top of the south strip
   * - ``clk_partition_0`` to ``clk_partition_3``
     - ``sg13g2_buf_4``
     - drivers of the partitions' ``clk`` pins, 6 um below each pin
   * - ``*_pad<round>``
     - ``sg13g2_buf_2``
     - levelling of the partition pins
   * - ``clk_core_delay_*``
     - ``sg13g2_buf_8``
     - delay chain at the core root
   * - ``clk_divider_delay_*``
     - ``sg13g2_buf_2``
     - fine delay in front of the AXI divider
   * - ``clk_axi_out_driver``
     - ``sg13g2_buf_4``
     - driver of ``clk_axi_out``, 10 um from the port
   * - ``clk_ref_delay_*``
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_8``
     - delay chain in front of the eleven ``clk_ref`` registers
   * - ``clk_scan_axi_delay_*``
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_8``
     - delay chain on the scan input of ``u_axi_mux``
   * - ``*_clone<n>``
     - ``sg13g2_slgcp_1``
     - clones of clock gates with more than 48 registers

Every delay chain is built one stage at a time, with the design timed again after each stage,
and stops once its target is less than 0.08 ns away. The chains in front of the ``clk_ref``
registers and on the AXI scan input use ``sg13g2_dlygate4sd3_1`` while more than 1.5 ns remains.

Multiplexers
~~~~~~~~~~~~

The three multiplexers are fixed before global placement. Left to the placer, they are pulled
toward the middle of their thousands of loads, and an unbuffered wire of 1.5 mm was left between
the bypass and the test multiplexer (run ev-p4, *Top routing*, Clock tree). The output of
``u_test_mux`` is the root of both the core tree and the partition trunk.

Partition trunk
~~~~~~~~~~~~~~~

The four partitions' ``clk`` pins are taken off the core clock net before the tree is built and
hang on a trunk of their own, which the tree builder never sees, so that its latency balancing
covers only the top's registers and clock gates. The trunk runs 12 um below the partitions, from a
buffer beside ``u_test_mux`` east to the middle of the row and from there west and east to each
pin, with a buffer at least every 400 um. The trunk's input is joined to the multiplexer only
after the tree is built, because the tree builder takes any load on a clock net for a sink.

Core balance
~~~~~~~~~~~~

A partition's registers are clocked at its ``clk`` pin's arrival plus its own mean register
latency, so the top's core registers are balanced to that sum. ``make event_builder-abstract``
reads the latency from the routed partition's database and extraction at the slow corner
(``partition_latency.tcl``) and writes it as ``stub_finder_latency_slow.txt`` beside the
partition's abstract. After the tree is built the balance is made in two steps.

1. The four pins are levelled. Each pin more than 0.08 ns earlier than the target gets one
   ``sg13g2_buf_2`` a round, for at most twelve rounds, so that none overshoots. The target is the
   latest pin, or the core registers' mean arrival less the partition latency where that is
   later.
2. A chain of ``sg13g2_buf_8`` is placed at the core root, between ``u_test_mux`` and the whole
   core tree but not the trunk, until the core registers' mean arrival equals the pins' arrival
   plus the partition latency.

The core chain also delays the AXI domain, whose divider hangs on the core tree.

AXI divider and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divided clock passes the divider register, ``u_axi_mux`` and a tree of its own, so clocked
from a leaf of the core tree the AXI registers would come out later than the core registers. The
divider's clock pin is therefore moved up the core tree, delay chain included, to the net that
brings the AXI registers' mean arrival nearest the core registers' without passing it by more
than 0.05 ns. Up to eight ``sg13g2_buf_2`` in front of the divider make up the rest.

The port buffer of ``clk_axi_out`` is removed before the tree is built, because the tree builder
otherwise takes the whole AXI clock net as buffered and builds no tree for the AXI registers.
After the tree, ``clk_axi_out_driver`` drives the port from the AXI tree's leaf net nearest the
port that has fewer than eight loads, so that the forwarded edge and the AXI registers' edges
leave the tree together. The net that the port leaves is renamed ``clk_axi_mux``. Written out
under the port's name it would be joined to the port and close a loop through the driver.

Reference registers
~~~~~~~~~~~~~~~~~~~

The eleven ``clk_ref`` registers (the PLL control registers and the lock synchronizer behind
``pll_lock``) stay on ``clk_ref`` in every mode. In bypass the core runs from ``clk_ref`` through
both multiplexers, the core chain and the core tree, and the ``pll_*`` port delays count from the
mean arrival of ``clk_ref`` over all its registers. Registers at the root of the ``clk_ref`` tree
then launch ``pll_lock`` far ahead of that reference, which made it miss output hold by 3.39 ns
at the slow corner in bypass (sign-off of run ev-r3, *Top post-route repair*, Starting point).

A delay chain is therefore placed between the reference tree's leaf buffers and the net that feeds
them, until the eleven registers' mean arrival equals the core registers' mean arrival in bypass.
That target is the ``clk_ref`` arrival at ``u_bypass_mux`` plus the core registers' latency from
the multiplexer's input, both taken in func. In func the registers then launch ``enable`` and
``config`` about one core insertion delay after the ``clk_ref`` edge, well inside the PLL's setup
and hold on the 24.95 ns period.

AXI clock in scan
~~~~~~~~~~~~~~~~~

In scan both ``u_test_mux`` and ``u_axi_mux`` pass ``scan_clk`` straight on, so the AXI registers
lose the core chain and the upper core tree that the divider tap gives them in func and would be
clocked ahead of the core registers. A delay chain on the scan input of ``u_axi_mux`` makes
``scan_clk`` reach that input later than the scan input of ``u_test_mux`` by the core registers'
latency below ``u_test_mux`` less the AXI registers' latency below ``u_axi_mux``. The chain is
timed with a probe clock on ``scan_clk`` that exists only in this step.

Clock gates
~~~~~~~~~~~

Flat synthesis gives one clock gate to each enable, and the merger's gates each drive hundreds of
registers spread along the strip, whose gated trees came out well after the ungated registers.
Before the tree is built, every ``sg13g2_slgcp_1`` with more than 48 registers is split into
clones, one for each group of at most 48 registers taken in order along x, and each clone is
placed at the centre of its group. The clones share their gate's enable and test enable nets,
which were buffered before the clones existed. Those nets are repaired again with the case
analysis on ``test_mode`` and ``scan_en`` lifted, because repair leaves a net under a constant
alone.

Even split, the merger's gated trees end up to 1.2 ns after the core registers' mean arrival,
which set the insertion delay (5.195 ns in run ev-r5). After the tree is built and before the core
chain is placed, each gate whose registers are more than 0.1 ns after the core registers' mean is
moved onto the net above its clock input, one net at a time, while that net has fewer than eight
loads and the gate's registers stay after the mean. In run ev-r6, 42 of the 131 gates moved, and
the latest gated mean went from 1.23 to 0.65 ns after the core mean at the slow corner. The moved
gates sit on nets that span more of the strip, whose wires shrink less than the cells at the fast
corner, so the fast-corner hold step has more to repair between gated branches (*Levelled strip,
gated branches and repair at global route*).

Corners and hold repair
~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times the slow corner alone, from synthesis to routing. With several corners in
one session the AXI clock, generated behind the divider, takes the slow corner's latency up to
the divider at the fast corner too. The AXI tap is then balanced on a wrong figure, and hold
repair chases misses of 2 to 3 ns from the core into the AXI registers and on the AXI ports that
neither corner has (runs ev-r1 to ev-r3, *Top routing*, Clock tree).

The tree, its balance and the setup and hold repair after it therefore see the slow corner only.
Hold at the fast corner is repaired after the tree in a step of its own (``hold_fast.tcl``,
``make event_builder-cts``), with the fast corner alone loaded and a margin of 0.03 ns, followed by
detailed placement and its optimization. Its database replaces that of the tree stage. Sign-off
times every corner in a session of its own. The partition has no divided clock, and its flow
loads the slow and fast corners together.

Insertion delay
~~~~~~~~~~~~~~~

Insertion delay is counted in func from the PLL output pin ``u_pll/clk_out`` to every register
and SRAM clock pin, AXI registers included. It is budgeted at 3.0 ns in the top and 1.6 ns inside
a partition, 4.6 ns against the limit of 5.1 ns set by the serializer, and the project's check
``checks-insertion`` holds the routed design to the limit at the slow and fast corners, on
sign-off's extraction (max RC at the slow corner, min RC at the fast one). In the released top
(run rel-3, variant ``eco7``) the latest pin is at 4.931 ns at the slow corner, a register of the
merger's queue, and 2.155 ns at the fast one (release 1.0, run rel-1: 4.919 and 2.168 ns). On the flow's own extraction, with one RC corner,
the routed ``base`` read 4.798 ns at the slow corner, a register behind one of the merger's gates,
and 2.272 ns at the fast one. The partitions' registers end by 4.742 ns
and the SRAM clock pins by 3.471 ns at the slow corner (*Levelled strip, gated branches and
repair at global route*). Before the merger's gates were moved up the tree it was 5.195 ns
(run ev-r5). The partition's
registers alone take 2.047 ns on average at the slow corner in run sf-r3, and 1.861 ns from the
clock pin in run sf-r4 (*Partition on the 52% outline*), above their 1.6 ns share, so the split
does not hold as planned and only the 5.1 ns total is checked.

SRAM clock lead
~~~~~~~~~~~~~~~

The partition's tree is built from its ``clk`` pin at the slow and fast corners, with sinks
clustered by 8 and a buffer at least every 100 um. The SRAM clock pins are taken off the clock
net before the tree is built, because the tree builder balances them against the registers with
strings of delay buffers and so clocks them last. After the tree each SRAM gets an
``sg13g2_buf_8`` beside its clock pins, which drives ``A_CLK`` and ``B_CLK`` together. It taps the
tree net whose arrival fits best a lead of 0.8 ns (``FINDER_SRAM_LEAD``) ahead of the registers'
mean arrival, with the buffer counted at 0.12 ns and the wire at 0.3 ps/um, and is moved once to
a better tap after it has been timed. In run sf-r3 (variant eco2) the SRAMs are clocked 0.73 to
0.92 ns ahead of the registers' mean arrival of 2.047 ns at the slow corner (*Final partition run
and post-route repair*).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - domain
     - reset
     - assertion and release
   * - core
     - ``rst_n``
     - asserted asynchronously. Released after the second core clock edge at which ``rst_n`` is high
       and, in func, the synchronized lock is high. The synchronized reset drives the top's core
       logic and the ``rst_n`` ports of all partitions.
   * - AXI
     - ``axi_aresetn``
     - asserted asynchronously, released after the second ``clk_axi`` edge at which it is high
   * - reference
     - none
     - the ``clk_ref`` registers take their inputs at each edge and are defined after two edges
   * - scan
     - ``rst_n``
     - with ``test_mode`` high each reset synchronizer passes its input straight through, so the
       resets are controlled from the pins

The lock synchronizer into the core clock is cleared by ``rst_n`` as well. With the PLL locked,
core inputs (``fc_resync`` among them) are therefore taken from the third core clock edge after
``rst_n`` rises in bypass and from the fifth in func.

A core reset alone sets ``ser_data`` and ``ser_start`` low at once, so a block in progress is cut.
It clears the crossing counters, slot counts, pipelines and all event counters, returns the
active set and S[0] to S[3] to their reset values and cancels a pending commit. The AXI staging
and committed registers and the block number in ``COMMIT_p`` keep their values, so software must
commit again after a core reset. The AXI port accepts no transfer while the core reset,
synchronized to ``clk_axi``, is active (*Event builder interface*, AXI4-Lite behaviour). The ring
contents are not cleared, because the slot counts alone decide validity. After the release the block
behaves as after power-up.

An AXI reset alone returns the staging registers and ``COMMIT_p`` to their reset values and drops
any outstanding response. It clears neither the committed values nor the request to the partition,
so a ``COMMIT_p`` write that has taken place is still applied (Configuration), and its block number
is recorded when ``cfg_applied`` returns after the AXI reset has ended. Likewise a
``COUNTER_CLEAR`` write that has taken place clears the counters whatever the AXI reset does after
it. The core keeps running on its active sets, and the counters keep counting.

The reference domain has no reset. The PLL control registers follow ``pll_enable`` and
``pll_config`` one ``clk_ref`` edge later, and ``pll_lock`` follows the lock two edges later.

Until the first ``fc_resync`` after a core reset, all link words are discarded. Nothing is counted,
no stub set and no block is produced and ``ser_data`` stays zero, because the word phase and the
crossing number are unknown until then.

Resynchronization
~~~~~~~~~~~~~~~~~

Each cycle in which ``fc_resync`` is high while the core is out of reset is a resynchronization,
so a longer pulse acts as its last cycle. The cycle after it carries word 0 of crossing 0, and the
slot counts are cleared. A block whose ``ser_start`` was at the pins in cycle r or r+1 (or earlier),
with ``fc_resync`` in cycle r, completes its 24 words. Each cycle of a longer pulse discards as a
single pulse does, so only a block whose ``ser_start`` was at the pins by the cycle after the first
cycle of the pulse completes. All other crossings, partial frames, stub sets and partial blocks
from before are discarded in all pipeline stages, and ``ser_data`` stays zero until block 0 of the
new count. The configuration sets, the active set and a pending commit are kept.

Events already counted stay counted. The order is free for these counts: late, overflow and tag
errors of the last frame completed before the ``fc_resync``, corrected, uncorrectable and stub drop
counts of crossings that closed within 20 cycles before it, and block drops of the blocks
discarded. A resynchronization stops the close read in progress, so the words of a crossing that
has not closed are neither read nor counted, and no word of a crossing that closed within those 20
cycles is counted twice.

Floorplan
---------

The die is 3,320 um by 1,571.10 um. The four partitions, 790 um by 1,281.10 um each, stand in a row along
the north with 40 um channels between them, in the same orientation, so each west neighbour pin
faces the matching east pin across a channel. Four cell rows run along the north edge above
the partitions, where the buffers and hold cells of the link inputs are placed next to the
partitions' link pins. The south strip below the partitions holds the PLL at the
south-west corner and the top logic east of it, with the merger under the middle and the block
builder toward the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - partition band, north to south
     - contents
   * - SRAM A1, pins facing south
     - chip A bank 1
   * - band A, 150 um
     - decoder and ring of chip A
   * - SRAM A0, pins facing north
     - chip A bank 0
   * - SRAM B1, pins facing south
     - chip B bank 1
   * - band B, 150 um
     - decoder and ring of chip B
   * - SRAM B0, pins facing north
     - chip B bank 0
   * - band C, 361.10 um
     - correlator, sorter and control

The SRAMs block Metal1 to Metal4, and Metal5 runs east and west. The side margins beside the SRAMs
therefore carry the links down to bands A and B and the decoded clusters down to band C. The link
pins sit on the north edge above the side margins (chip A and ``fc_resync`` at the west, chip B at
the east). Neighbour pins are on the west and east edges beside band C. The stub bus, clock, reset,
configuration, event and scan pins are on the south edge.

The PLL (180 um by 150 um) sits 30 um from the west and south die edges, inside a 30 um ring with a
hard placement blockage and routing blockages for all nets but its own. Nothing is drawn over it
below TopMetal2, and the core grid stops at the ring. Its supply comes straight from the pins
``VDD_PLL`` and ``VSS_PLL`` on the south edge below it, across the ring on TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - edge
     - layer
     - pins
   * - north
     - Metal4
     - ``fe0_data`` to ``fe7_data``, chip 0 at the west, each bit right above the matching link pin
       of its partition, over the partition's side margin. ``fc_resync`` above the middle of the
       channel between ``u_finder1`` and ``u_finder2``.
   * - east
     - Metal3
     - ``ser_start``, then ``ser_data[0]`` to ``ser_data[31]`` downward, from 20 um below the
       partition row at a pitch of 6.72 um
   * - south
     - Metal2
     - from west to east at a pitch of 4.32 um, from 10 um east of the PLL's keep-out ring:
       ``clk_ref``, ``pll_enable``, ``pll_config``, ``pll_bypass``, ``pll_lock``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``, ``axi_aresetn``, the AXI
       write address, data and response pins, ``clk_axi_out``, the AXI read address and data pins
   * - south
     - TopMetal1
     - ``VDD_PLL`` and ``VSS_PLL``, below the PLL
   * - area
     - TopMetal2
     - ``VDD`` and ``VSS``, the straps of the top's grid

The top's signal pins are 0.2 um wide and 1 um deep. The partition routes its signals on Metal2 to Metal5
and the top on Metal2 to TopMetal1. The clock tree, the stub buses and the neighbour links, each
with one cycle, share the upper layers of the channels and the strip.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - level
     - layer
     - shapes
   * - partition
     - Metal1
     - rails of 0.44 um along the cell rows
   * - partition
     - Metal5
     - stripes of 2.0 um at a 12 um pitch over each SRAM and its halo, across the SRAM's supply pins
       on Metal4
   * - partition
     - TopMetal1
     - straps of 2.2 um at a 50.4 um pitch over the whole partition, its supply pins
   * - top
     - Metal1
     - rails of 0.44 um along the cell rows
   * - top
     - TopMetal1
     - pairs of 5 um straps 3 um apart at a 59.28 um pitch, fourteen to each partition and its
       channel, one pair in the middle of each channel, none over the partitions or in the PLL's
       ring
   * - top
     - TopMetal2
     - pairs of 5 um straps 3 um apart at a 60 um pitch over the whole die, one pair over the rows
       above the partitions, the block's ``VDD`` and ``VSS`` pins
   * - PLL
     - TopMetal1
     - one strap each for ``VDD_PLL`` and ``VSS_PLL``, as wide as the PLL's pin (10 um), from the
       die edge straight up to the PLL

The partition's rails meet its TopMetal1 straps, which also meet the Metal5 stripes over the
SRAMs. The top's rails meet its TopMetal1 straps, and its TopMetal2 straps meet both its own
TopMetal1 straps and those of each partition, which are joined only by these vias. ``VDD_PLL`` and
``VSS_PLL`` are nets of their own that reach only the PLL and meet nothing of the core grid.

Static IR drop is limited to 2% per rail, PLL supply included. Because the drops of the two levels
add, each partition is held to 1.0% and the top to 1.0%. The PLL supply, at its budget of 4 mA, is
held to the top's share. Sign-off feeds every supply at its block pins, ``VDD`` and ``VSS`` over
all TopMetal2 straps, so the drop of the chip's grid up to those straps comes on top.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - size
     - derivation
     - value
   * - die width
     - 20 + 4 x 790 + 3 x 40 + 20 (edge margins, partitions, channels)
     - 3,320 um
   * - die height
     - 40.52 + 1,281.10 + 249.48 (north margin, partitions, south strip)
     - 1,571.10 um
   * - partition width
     - 702.83 (SRAM) + 2 x 43.59 (side margins)
     - 790 um
   * - side margin
     - (790 - 702.83) / 2, at least 40 um of it free for wiring
     - 43.59 um
   * - partition height
     - 4 x 136.97 (SRAMs) + 150 + 150 + 361.10 (bands) + 8 x 9.015 (halos)
     - 1,281.10 um
   * - SRAM halo on the long sides
     - (1,281.10 - 1,208.98) / 8
     - 9.015 um
   * - standard-cell area of a partition
     - 790 x 1,281.10 - 4 x 702.83 x (136.97 + 2 x 9.015)
     - 576,315 um2
   * - cell area at 52% utilization
     - 0.52 x 576,315
     - 299,684 um2
   * - mean cell area for 15,000 cells
     - 299,684 / 15,000
     - 20.0 um2
   * - PLL keep-out
     - (180 + 2 x 30) x (150 + 2 x 30)
     - 240 x 210 um
   * - north margin
     - 25.08 (die edge to core) + 4 x 3.78 (cell rows above the partitions), with the row placed on a 0.42 um track
     - 40.52 um
   * - south strip above the keep-out
     - 249.48 - 210
     - 39.48 um
   * - insertion delay margin
     - 5.1 - 3.0 - 1.6
     - 0.5 ns
   * - IR drop of each level
     - 1% of 1.2 V
     - 12 mV
   * - PLL supply resistance
     - 12 mV / 4 mA
     - 3 ohm

Partition utilization, measured after placement over the core less the SRAMs and their halos, must
not exceed 52%. The partition size is set by the SRAMs and the bands, not by the logic. The kit's
scan flip-flop (``sg13g2_sdfrbpq_1``) takes 63.5 um2. With about 9 um2 for the other cells, an
estimate, the 20.5 um2 mean holds while registers stay below about a fifth of the cells. The estimates are 15,000 cells per partition and 13,000 at the
top, and synthesis and the partition placement give the figures. The south strip, 3,320 um by 250 um
less the keep-out, is far larger than the top's logic needs, and its height is set by the PLL and
the buses that run along it.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for late fixes made in metal alone. The clusters are
placed by ``flow/common/spares.tcl`` from each level's ``POST_GLOBAL_PLACE_TCL``, once the logic has
been placed globally. Each cluster stands on legal sites and is held FIRM, so that the detailed
placer moves the logic around it and no later legalization breaks it up. Every cluster contains
the same cells.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``
     - 2
     - inverting a signal or an enable
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating a signal or decoding one more condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one stage, the usual shape of a changed enable
   * - ``sg13g2_mux2_1``
     - 1
     - selecting or bypassing a register's input
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity under control, or a parity bit
   * - ``sg13g2_buf_4``
     - 1
     - driving a long net or splitting a fanout
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a missed register or pipeline stage, the same scan flop with reset as the logic's
   * - ``sg13g2_tielo``
     - 3
     - holding 22 inputs low
   * - ``sg13g2_tiehi``
     - 1
     - holding the flop's ``RESET_B`` high

A cluster is 48.48 um wide in one row and takes 183.25 um2. Every input is tied by a tie cell of
its own cluster, at most eight inputs to a tie cell because of the library's fanout limit. The
flop's ``RESET_B`` is tied high (deasserted), and every other input low, its ``CLK`` included, so
that the flop is no clock sink. Outputs are left open. The mix and the tie settings are in
``flow/common/spares.mk``, and each level's ``config.mk`` sets its pitch.

The instances are named ``spare_<cluster>_<cell>`` (``spare_12_nand2_1``, and ``spare_12_inv_1_2``
for the second inverter), and the tie nets ``spare_<cluster>_tie_<n>``. Every count of the
project's own checks takes them apart by that name. The partition's utilization and floorplan
checks give utilization with and without them and judge the figure with them. The floorplan check
and the scan shift count spare flops apart from the chains, and the insertion delay check leaves
out a spare flop whose clock pin is still tied.

The gates, the tie cells and the tie nets are set dont_touch when they are created, so that the
resizer neither sizes nor removes them. The flop is set dont_touch only in ``POST_CTS_TCL``
(``flow/common/spares_held.tcl``), ahead of the timing repair after the tree, because the tree
builder stops on a dont_touch register (ODB-0370). Since its clock pin is tied, the spare flop is
not on any clock net during the tree build and does not change it. The partition's tree has the
same sinks with the spares as without them.

Placement
^^^^^^^^^

The clusters go only where rows are free, away from macros, partitions, the PLL, their halos and
every placement blockage, which the script finds by querying the rows of the database. Rows that
are closer than half a pitch form one band, and every band that holds a register gets an even grid
no coarser than the pitch. A grid point that falls on an obstacle moves to the nearest free row,
and it is dropped where a cluster already stands within half the smaller pitch. At the top, the
rows along the north edge hold no register and get no cluster, and the grid points over the PLL
move to the rows above or beside its keep-out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``stub_finder``
     - ``event_builder``
   * - pitch, x by y
     - 120 um by 136 um
     - 100 um by 120 um
   * - bands and grid
     - band C 3 x 7, bands A and B 1 x 7 each
     - south strip 2 x 33, less two near the PLL
   * - clusters, cells
     - 35, 490
     - 64, 896
   * - spare area
     - 6,414 um2
     - 11,728 um2
   * - share of the final cell area (298,860 um2 and 604,257 um2 in rel-3)
     - 2.1%
     - 1.9%
   * - cell area after placement, without and with spares
     - 265,004 um2 and 271,418 um2
     - 504,962 um2 and 516,690 um2
   * - partition utilization, without and with spares
     - 46.43% and 47.55%
     - no limit
   * - farthest register from a cluster's centre
     - 85.7 um
     - 75.4 um

Every register must have a cluster's centre within 100 um. ``scripts/check_spares.tcl`` (``make
checks-spares``) checks that and the rest: every cluster complete and every cell of it within 50 um
of its centre, every input tied by its own cluster's tie cell at the right level, every output
open, dont_touch set, and no spare over a macro or blockage. It reads the placed partition, where
the spare flops may still be free, and the final database of each level.

Using a spare flop
^^^^^^^^^^^^^^^^^^

A metal-only change first clears dont_touch on the spare cells and tie nets that it rewires, since
odb refuses to connect or disconnect their pins otherwise, and sets it again afterwards. A spare
flop takes its clock from the nearest leaf net of the tree that drives fewer than eight clock
pins, because the library's fanout limit of 8 binds the leaves too (``CTS_CLUSTER_SIZE``). Its
reset comes from the nearest net that drives the ``RESET_B`` pins of registers in the same reset
domain, and ``SCE`` and ``SCD`` stay tied low, so the chains do not change.

The leaf then carries one more sink, the flop's ``CLK`` pin (2.7 fF at the slow corner) and the
wire to it (about 0.145 fF per um by the flow's clock wire estimate). The leaf buffer's output
slows a little, so the registers on that leaf are clocked later than before, which adds to the
skew against the rest of the tree and to the insertion delay if that leaf was the latest. No
other leaf changes. The new flop's clock arrival is that of its leaf, and with close to 2,000
registers in a partition the mean register latency, from which the port budgets count, moves by
far less than a picosecond. The change is timed on sign-off's extraction like any other, with the
clock pin slew limit, the setup and hold of the new paths and the reset's recovery and removal
checks on the new flop.

Scan
----

All registers are scanned except the reference domain's (the PLL control registers and the lock
synchronizer that drives ``pll_lock``), which stay on ``clk_ref`` in all modes. Each partition has
two chains (``scan_in[1:0]``, ``scan_out[1:0]``), stitched after synthesis. The top has eight chains.
Top chain i runs through chain i mod 2 of ``u_finder`` (i div 2) and then through an equal share
of the top's registers, and ends at ``scan_out[i]``. The AXI registers, on their own clock tree,
fill the first chains after a lockup latch (``sg13g2_dllrq_1``, open on the low phase of the core
clock). Neither a chain nor its part ahead of a lockup latch ends on the first stage of a
synchronizer. In func and bypass ``scan_out`` follows the last register of each chain and carries
no meaning. Chain lengths come from the scan insertion report.

Verification
------------

The reference model is written from this specification, independently of the RTL. From the link
words, the ``fc_resync`` pulses and the register writes of a run it gives all blocks and
counter values. The self-checking testbench of the top is also written from this specification and
not from the RTL. It drives all eight links, ``fc_resync`` and the AXI port, compares each block
with the model word by word and each counter read with the model's value, and checks the ports
against *Event builder interface*. The partitions are tested where they stand
in the top's bench.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bench run
     - covers
   * - workload
     - sustained random traffic with stubs on all eight links, giving ``cycles_per_frame``,
       ``latency_cycles`` and the activity for power
   * - late_overflow
     - late clusters around ``max_late``, overflow beyond ``CLUSTERS``, tag errors, one late cluster
       in each frame and three in one frame, clusters that reach before the last ``fc_resync``
   * - errors
     - single and double error injection, a six-cluster crossing followed 64 crossings later by a
       one-cluster crossing at the same ring address
   * - config
     - commits mid-traffic, ``max_late`` changed from 15 to 3, a setting spread over ``WINDOW_p`` and
       ``CONTROL_p``, commits in successive blocks
   * - resync
     - ``fc_resync`` mid-traffic at each word phase and each block word, a core reset followed by
       ``fc_resync``
   * - reset_core
     - ``rst_n`` alone mid-traffic without and then with a following ``fc_resync``, AXI held off
       during the core reset, an access in the first cycle after it, PLL pins unchanged
   * - reset_axi
     - ``axi_aresetn`` alone mid-traffic, an access in the first cycle after it, both resets
       together with the restart phase of ``clk_axi_out``
   * - axi
     - all registers, SLVERR, ``wstrb``, all orders of AW and W, a read and a write of one register
       together, counter clear
   * - bypass
     - core on ``clk_ref``, blocks still correct, a short phase on ``scan_clk`` with ``scan_en`` low
   * - ring
     - the forwarding case, eight stubs kept from twelve, three stubs on each of the eight chips in one crossing,
       more than 40 stubs in a block, neighbour matches across partition boundaries
   * - resync_cut, resync_close, resync_close_stale
     - ``fc_resync`` at each word from word 1 of frame t+14 to word 0 of frame t+16 while crossing t
       with corrected and uncorrectable words closes, also over a ring filled with double errors
   * - commit_replace, commit_replace_bypass
     - a second commit written 0 to 2 cycles before a block start, with both ``clk_axi`` phases,
       and each ``COMMIT_p`` read checked against the settings the blocks carry
   * - commit_axi_reset, commit_axi_reset_bypass
     - ``axi_aresetn`` asserted 0 to 3 cycles after a ``COMMIT_p`` or ``COUNTER_CLEAR`` write
   * - reset_core_axi, reset_core_axi_bypass
     - ``rst_n`` falling at ten points of the ``clk_axi`` period during a read, a write and a
       counter read, with every AXI output change checked against the ``clk_axi`` edges

The runs print ``cycles_per_frame`` and ``latency_cycles``, which sign-off holds to 3.0 and 90. The
counters saturate only after 65,535 events, which no run reaches, so saturation is not covered by
simulation.

Sign-off checks the bench on the RTL and on the synthesized and final netlists (three random starts
and all ones), line and branch coverage from RTL freeze, mutants, equivalence, clock-domain
crossings, timing in all modes at the slow and fast corners with extracted parasitics and 5% OCV,
and the layout checks of each level. Scripts of the project cover the rest. A scan shift
simulation passes a pattern through each chain. A short four-state simulation in Icarus shows that
no control output is unknown after reset. The flat timing run times the top with the four
partitions and their parasitics in all modes at both corners, with the port budgets in all four
placements and the insertion delay. A CI script holds the placed design and the flow settings to
the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers), and the PLL keep-out and supply isolation are checked on the routed top. Hold at
the SRAM pins is checked at both corners before routing.
