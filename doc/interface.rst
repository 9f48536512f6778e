Event builder interface
=======================

The event builder is seen through eight front-end links and ``fc_resync`` on the north edge, the
serializer output on the east edge, and an AXI4-Lite slave with the clock, reset, PLL and test
pins on the south edge. The content of the blocks follows the processing rules of *Event builder
specification*. This document gives the ports, the word formats, the registers and the outcome
wherever two requests meet on one address or resource.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 8 16 39

   * - name
     - dir
     - width
     - edge
     - clock
     - timing
   * - ``fe0_data`` to ``fe7_data``
     - in
     - 16 each
     - north
     - core
     - input delay 0 to 3.3 ns
   * - ``fc_resync``
     - in
     - 1
     - north
     - core
     - input delay 0 to 3.3 ns, one-cycle pulse
   * - ``ser_data``
     - out
     - 32
     - east
     - core
     - output delay 0 to 4.2 ns, registered
   * - ``ser_start``
     - out
     - 1
     - east
     - core
     - output delay 0 to 4.2 ns, registered, high with word 0 of each block
   * - ``clk_axi_out``
     - out
     - 1
     - south
     - ``clk_axi``
     - forwarded ``clk_axi``, reference of all AXI ports
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - south
     - ``clk_axi_out``
     - input delay 0 to 7.5 ns
   * - ``axi_awready``
     - out
     - 1
     - south
     - ``clk_axi_out``
     - output delay 0 to 7.5 ns
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - south
     - ``clk_axi_out``
     - input delay 0 to 7.5 ns
   * - ``axi_wready``
     - out
     - 1
     - south
     - ``clk_axi_out``
     - output delay 0 to 7.5 ns
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - south
     - ``clk_axi_out``
     - output delay 0 to 7.5 ns
   * - ``axi_bready``
     - in
     - 1
     - south
     - ``clk_axi_out``
     - input delay 0 to 7.5 ns
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - south
     - ``clk_axi_out``
     - input delay 0 to 7.5 ns
   * - ``axi_arready``
     - out
     - 1
     - south
     - ``clk_axi_out``
     - output delay 0 to 7.5 ns
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - south
     - ``clk_axi_out``
     - output delay 0 to 7.5 ns
   * - ``axi_rready``
     - in
     - 1
     - south
     - ``clk_axi_out``
     - input delay 0 to 7.5 ns
   * - ``axi_aresetn``
     - in
     - 1
     - south
     - ``clk_axi_out``
     - asynchronous, synchronized to ``clk_axi`` for its release
   * - ``clk_ref``
     - in
     - 1
     - south
     -
     - 40.08 MHz reference
   * - ``rst_n``
     - in
     - 1
     - south
     -
     - asynchronous, held low for at least four core clock cycles
   * - ``pll_enable``
     - in
     - 1
     - south
     - ``clk_ref``
     - asynchronous, registered on ``clk_ref``
   * - ``pll_config``
     - in
     - 8
     - south
     - ``clk_ref``
     - registered on ``clk_ref``, static while ``pll_enable`` is high
   * - ``pll_bypass``
     - in
     - 1
     - south
     -
     - static, changed only while ``rst_n`` and ``axi_aresetn`` are both low
   * - ``pll_lock``
     - out
     - 1
     - south
     - ``clk_ref``
     - PLL lock synchronized to ``clk_ref``
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - static, changed only while ``rst_n`` and ``axi_aresetn`` are both low
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_scan``
     - input delay 0 to 10 ns
   * - ``scan_clk``
     - in
     - 1
     - south
     -
     - 25 MHz in scan
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk_scan``
     - input delay 0 to 10 ns
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk_scan``
     - output delay 0 to 10 ns
   * - ``VDD``, ``VSS``
     - supply
     -
     - area
     -
     - core supply on TopMetal2
   * - ``VDD_PLL``, ``VSS_PLL``
     - supply
     -
     - south
     -
     - PLL supply, below the PLL

The core clock is ``clk_core`` in func and ``clk_ref`` in bypass, and ``clk_axi`` runs at half of it.
In scan all ports are timed 0 to 10 ns against ``clk_scan``. All ports are timed with an
``sg13g2_buf_4`` driver and a 20 fF load. In func and bypass ``scan_out`` follows the last register
of each chain and carries no meaning. ``ser_data`` is zero while no block is streamed.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - name
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock of the mode
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, synchronized at the top
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 2
     - south
     - scan shift enable and chain inputs
   * - ``scan_out``
     - out
     - 2
     - south
     - chain outputs, tied low in the RTL and stitched after synthesis
   * - ``fea_data``
     - in
     - 16
     - north, west
     - link of chip A (chip 2p)
   * - ``feb_data``
     - in
     - 16
     - north, east
     - link of chip B (chip 2p+1)
   * - ``fc_resync``
     - in
     - 1
     - north, west
     - resynchronization pulse, in step with the links
   * - ``cfg_window``
     - in
     - 32
     - south
     - committed ``WINDOW_p``
   * - ``cfg_control``
     - in
     - 20
     - south
     - committed ``CONTROL_p[19:0]``
   * - ``cfg_commit``
     - in
     - 1
     - south
     - one cycle, captures ``cfg_window`` and ``cfg_control`` as the active set at the end of that
       cycle, so a block whose word 0 is at the pins in that cycle or later uses them
   * - ``cfg_applied``
     - out
     - 1
     - south
     - one cycle, a set was loaded at a block start from an active set whose commit was not yet
       applied
   * - ``west_in_valid``, ``west_in_address``
     - in
     - 3, 24
     - west
     - east export of the west neighbour chip, entry i at ``[8i+7:8i]`` in the neighbour's addresses
   * - ``east_in_valid``, ``east_in_address``
     - in
     - 3, 24
     - east
     - west export of the east neighbour chip
   * - ``west_out_valid``, ``west_out_address``
     - out
     - 3, 24
     - west
     - west export of chip A
   * - ``east_out_valid``, ``east_out_address``
     - out
     - 3, 24
     - east
     - east export of chip B
   * - ``stub_strobe``
     - out
     - 1
     - south
     - first of the three cycles of a crossing's stub set
   * - ``stub_crossing``
     - out
     - 3
     - south
     - crossing number mod 8
   * - ``stub_valid``
     - out
     - 8
     - south
     - entry 0 stiffest, valid entries first
   * - ``stub_chip``
     - out
     - 8
     - south
     - entry i is 0 for chip A and 1 for chip B
   * - ``stub_address``
     - out
     - 64
     - south
     - entry i at ``[8i+7:8i]``, seed address
   * - ``stub_bend``
     - out
     - 32
     - south
     - entry i at ``[4i+3:4i]``, two's complement
   * - ``event_late``, ``event_overflow``
     - out
     - 4, 4
     - south
     - events in this cycle, ``[1:0]`` chip A and ``[3:2]`` chip B
   * - ``event_tag``
     - out
     - 2
     - south
     - tag errors in this cycle, ``[0]`` chip A and ``[1]`` chip B
   * - ``event_corrected``, ``event_uncorrectable``
     - out
     - 4, 4
     - south
     - events in this cycle, ``[1:0]`` chip A and ``[3:2]`` chip B
   * - ``event_stub_drop``
     - out
     - 3
     - south
     - stubs beyond eight of a crossing, in one cycle at a fixed distance from that crossing's
       ``stub_strobe``

All partition ports are registered on the partition side. Each input and output has 5.0 ns
outside and a minimum of 0, the same in all four placements. The link pins sit above the side
margins, ``fea_data`` and ``fc_resync`` at the west and ``feb_data`` at the east.

The four partitions run in lockstep, so the edge outputs and edge inputs of crossing c are at the
ports in the same cycle and are registered in the next. The edge outputs of crossing c are at the
ports for three cycles from 52 cycles after word 0 of frame c is at the pins. The top connects the
``east_out`` ports of ``u_finder`` p to the ``west_in`` ports of ``u_finder`` p+1 and the
``west_out`` ports of p+1 to the ``east_in`` ports of p. The ``west_in`` ports of ``u_finder0`` and
the ``east_in`` ports of ``u_finder3`` are tied to zero. The three entries of an edge port are a
set, and their order is free.

``stub_strobe`` appears once for each crossing from the first crossing after an ``fc_resync``,
also for a crossing without stubs, in cycle w+15 where w is the cycle in which word 0 of frame c+15
is at the pins. The stub bus is held for the crossing's three cycles. The event outputs are zero
until the first ``fc_resync`` after a core reset.

Word formats
------------

Frame
~~~~~

A frame is 48 bits F[47:0], sent as word 0 (F[47:32]), word 1 (F[31:16]) and word 2 (F[15:0]) in
three successive cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - F[47:45]
     - crossing tag, the crossing number mod 8
   * - F[44:30]
     - cluster 0
   * - F[29:15]
     - cluster 1
   * - F[14:0]
     - cluster 2

Cluster word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [14:7]
     - half-strip address, 0 to 253, with 254 and 255 marking an empty word
   * - [6:5]
     - width code, 0 to 3 for 1 to 4 strips, 3 meaning 4 or more
   * - [4]
     - layer, 0 inner and 1 outer
   * - [3:0]
     - crossing offset, 0 to 15 crossings late

Stub
~~~~

A stub on the partition's stub bus is entry i of ``stub_valid``, ``stub_chip``, ``stub_address`` and
``stub_bend``. In the block a stub takes an 18-bit slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - slot bits
     - field
   * - [17:15]
     - crossing within the block, 0 to 7
   * - [14:12]
     - chip, 0 to 7 (2p for chip A and 2p+1 for chip B of ``u_finder`` p)
   * - [11:4]
     - seed address
   * - [3:0]
     - bend in half-strips, two's complement, -7 to 7

Block
~~~~~

A block is 768 bits B[767:0] in 24 words. Word w is B[767-32w:736-32w], word 0 first, with
``ser_start`` high on word 0. Slot s (0 to 39) is B[719-18s:702-18s].

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - B[767:744]
     - crossing number of the block's first crossing (8b), 24 bits
   * - B[743:738]
     - stub count, 0 to 40
   * - B[737]
     - block overflow, stubs beyond 40 were dropped
   * - B[736]
     - finder overflow, a partition dropped stubs in one of the block's crossings
   * - B[735:720]
     - zero
   * - B[719:0]
     - slots 0 to 39, unused slots zero

Registers
---------

The registers are 32 bits wide at byte addresses on ``clk_axi``. Address bits [1:0] are ignored. In
the table p is the partition (0 to 3), c the chip (0 to 7) and e the event (0 late, 1 overflow,
2 tag error, 3 corrected, 4 uncorrectable). Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 14 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45564231
     - identifier
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] PLL lock, synchronized. [1] core out of reset. [2] ``fc_resync`` seen since the core
       reset.
   * - 0x010
     - ``COUNTER_CLEAR``
     - WO
     -
     - any write clears every counter: ``COUNT_c_e``, ``STUB_DROP_p``, ``BLOCK_DROP`` and ``BLOCKS``
   * - 0x100 + 0x20 × p
     - ``WINDOW_p``
     - RW
     - 0x03030303
     - byte k holds half k: W at [2:0] and O at [7:4]
   * - 0x104 + 0x20 × p
     - ``CONTROL_p``
     - RW
     - 0x00000F00
     - [2:0] ``cut``, [11:8] ``max_late``, [17:16] injection of chip A, [19:18] injection of chip B
   * - 0x108 + 0x20 × p
     - ``COMMIT_p``
     - RW
     - 0x00000000
     - write commits partition p. Read [31] commit pending, [20:0] block number of the last applied
       commit. The block number is the block's first crossing number divided by 8, so it wraps from
       0x1FFFFF to 0 together with the 24-bit crossing number.
   * - 0x200 + 0x20 × c + 4 × e
     - ``COUNT_c_e``
     - RO
     - 0
     - [15:0] events e of chip c
   * - 0x300 + 4 × p
     - ``STUB_DROP_p``
     - RO
     - 0
     - [15:0] stubs beyond eight in one crossing, partition p
   * - 0x310
     - ``BLOCK_DROP``
     - RO
     - 0
     - [15:0] stubs beyond 40 in one block
   * - 0x314
     - ``BLOCKS``
     - RO
     - 0
     - [15:0] blocks sent, counted at ``ser_start``

The halves of ``WINDOW_p`` are k = 0 for chip A addresses 0 to 126, 1 for chip A 127 to 253, 2 for
chip B 0 to 126 and 3 for chip B 127 to 253. O is a 4-bit two's complement value from -8 to 7, and
bit 3 of each byte is reserved. ``cut`` and the injection modes are defined in *Event builder
specification*, Processing rules. The registers of the AXI domain (``WINDOW_p``, ``CONTROL_p``,
``COMMIT_p``) take their reset values on the AXI reset, and reads of ``WINDOW_p`` and ``CONTROL_p``
return the staging values. The counters are cleared by the core reset and by ``COUNTER_CLEAR``, and
they saturate at 0xFFFF. ``COMMIT_p[31]`` is set by a write to ``COMMIT_p`` and stays set until the
partition applies that commit, the core enters reset or the AXI reset clears it. A ``cfg_applied``
that belongs to a commit that a later write has replaced changes neither field, and ``[20:0]`` then
names the block that took the last commit written. Registers other than the counters are read at
the AR handshake, so ``STATUS[1]`` reads 1 for each read accepted.

AXI4-Lite behaviour
-------------------

The slave has one outstanding write and one outstanding read, and the two are independent. AW and
W may arrive in either order or together. AW and W are each accepted when offered, and the write
takes place at the ``clk_axi`` edge of the later of the two handshakes. ``axi_bvalid`` rises at most
two cycles later. No further write is accepted before the B handshake. A read is accepted
while no read is outstanding, and ``axi_rvalid`` rises at most two cycles after the AR handshake.
Valid outputs and their data stay unchanged until their handshake.

``axi_wstrb`` selects the bytes written in ``WINDOW_p`` and ``CONTROL_p``. ``COMMIT_p`` and
``COUNTER_CLEAR`` act on any write, whatever its strobes. A write to an unmapped address or to a
read-only register returns SLVERR (2'b10) and has no effect. A read of an unmapped address returns
SLVERR with data 0. A read of ``COUNTER_CLEAR`` returns OKAY with data 0. All other accesses return
OKAY.

The slave holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low while the AXI reset is active
and while the core reset, synchronized to ``clk_axi``, is active. The AXI domain sees the assertion
of the core reset only through registers on ``clk_axi``, so the readies and the other AXI outputs
change only at ``clk_axi`` edges whatever ``rst_n`` does. A transfer accepted in the cycles before
the synchronized core reset reaches the slave has the outcome of a transfer accepted just before a
core reset (Where requests meet). After ``axi_aresetn`` rises, or after ``rst_n`` rises (in func
with the PLL locked), a transfer held valid is accepted no earlier than the third ``clk_axi`` edge
and no later than the fifth.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - a late cluster for the closing crossing, written while that crossing's slots are read
       (frames t+14 and t+15)
     - The cluster is forwarded to the close and never written for that read, so the close sees it
       exactly once and unchanged. Injection and correction do not apply to it.
   * - a staging write and a commit
     - Writes take place one at a time in handshake order. A staging write is part of a commit
       exactly when it takes place before the ``COMMIT_p`` write. The committed values stay as sent
       until the next ``COMMIT_p`` write, whatever the staging registers do meanwhile.
   * - a commit and a block start
     - The order is free for a block whose word 0 is at the pins within seven core cycles after the
       commit write (*Event builder specification*, Configuration), and ``COMMIT_p[20:0]`` gives the
       block that took the commit. If ``fc_resync`` comes within two cycles after word 0 of the block
       that takes a commit, block 0 of the new count uses the commit, and ``COMMIT_p[20:0]`` gives
       either block.
   * - commits in successive blocks
     - Each block keeps its own set, one of four selected by the block number mod 4, so a commit
       for block b+1 never changes a crossing of block b, although that crossing may close during
       block b+2.
   * - two commits before one block start
     - The second replaces the first, and ``COMMIT_p`` reports the block that takes the second.
       When the second is written within seven cycles before the block's word 0 is at the pins, the
       block may take the first and the next block the second, and only that next block is
       reported.
   * - read and write of one register in the same ``clk_axi`` cycle
     - The read returns the value before the write.
   * - a read of ``COMMIT_p`` as ``cfg_applied`` arrives
     - The order is free. The read returns the fields either before or after the update, both
       fields from the same moment.
   * - a counter read while the counter is incremented
     - The read returns the value at some core clock edge between the AR handshake and the read
       data, so increments in that window may or may not be included (order free). Read after the
       traffic has stopped for an exact figure.
   * - a counter at saturation
     - It stays at 0xFFFF until it is cleared, and reading does not clear it.
   * - several events in one cycle
     - All are counted. Three late clusters in one frame add 3, and events of chips A and B, and of
       different kinds, add to their counters in the same cycle.
   * - ``COUNTER_CLEAR`` and an increment in the same cycle
     - The clear wins and the counter reads 0. A counter read accepted before the B handshake of a
       ``COUNTER_CLEAR`` write may return the value from before the clear, and one accepted at or
       after that handshake returns the value after it.
   * - ``fc_resync`` at any word of a frame or block
     - The frame in progress is discarded, and the cycle after ``fc_resync`` carries word 0 of
       crossing 0. A frame whose word 2 is at the pins in the ``fc_resync`` cycle is complete. A
       block whose ``ser_start`` was at the pins at or before the cycle after ``fc_resync``
       completes, all later ones of the old count are discarded, and block 0 of the new count
       starts L cycles after its word 0. The counts that are order free are listed under
       Resynchronization in *Event builder specification*.
   * - ``rst_n`` alone
     - ``ser_data`` and ``ser_start`` go low at once, the AXI readies go low at a ``clk_axi`` edge,
       ``clk_axi_out`` and the PLL pins continue, and the reset outcome of *Event builder
       specification*, Resets, applies. Core inputs are taken again from the third core clock edge
       after ``rst_n`` rises in bypass, and from the fifth in func with the PLL locked.
   * - a transfer accepted just before a core reset
     - Its response follows as usual. A commit not yet applied is cancelled with the core reset, and
       ``COMMIT_p[31]`` clears.
   * - ``axi_aresetn`` alone
     - ``axi_bvalid`` and ``axi_rvalid`` go low at once and any outstanding response is dropped. The
       core, the counters and ``ser_data`` continue, and a ``COMMIT_p`` or ``COUNTER_CLEAR`` write
       that has taken place is still carried out.
   * - ``rst_n`` and ``axi_aresetn`` together
     - The outcomes of both resets apply. In func and bypass ``clk_axi_out`` is low while both are
       low. It rises at the third core clock edge after the first of the two is released and then at
       every second core clock edge.
   * - the reference domain
     - It has no reset. ``pll_lock`` and the PLL pins follow their inputs through all resets.
   * - an access while the logic behind a port is in reset
     - No transfer is accepted once the reset has reached the slave. The AXI readies are low during
       the AXI reset and the synchronized core reset, link words and ``fc_resync`` are ignored during
       the core reset, and no block leaves.
   * - from a core reset to the first ``fc_resync``
     - Link words are discarded and nothing is counted. No stub set or block is produced, and
       ``ser_data`` and ``ser_start`` stay low. Registers can be read and written, and a commit stays
       pending until block 0. ``STATUS[2]`` reads 0.
   * - ``fc_resync`` in the same cycle as the core reset
     - The reset wins.
