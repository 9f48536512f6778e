Design review
=============

The architecture plan was reviewed before any design work, with each finding shown on a concrete
failing case, and the plan was then fixed. The changes that followed went through a second review
of the same kind (S1 to S6). The fixes below are part of *Event builder specification* and *Event
builder interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Crossing N+7 holds slots 0 and 1. Frame N+21 brings three clusters for bank 0, the last for
       slot 2 of N+7, written in cycle 69, in which the close read of that word is issued. The SRAM
       has no conflict handling and returns stale data, and a later read breaks the 90-cycle bound.
     - serious
     - Clusters of frames t+14 and t+15 are forwarded to the close of crossing t and never read
       back.
     - bench run ring
   * - R2
     - Six seeds on chip 2 with bends +6, +7, -2, +2, -1, +3 by slot and none on chip 3. Keeping the
       first four seeds of each chip drops -1 and +3 while four network inputs stay empty.
     - serious
     - The eight stiffest stubs of both chips are kept. With ``CLUSTERS`` = 4 a partition gives at
       most eight stubs, so the case can no longer arise.
     - bench run ring (every stored seed kept, with crossings of 0 to 8 stubs per partition)
   * - R3
     - With ``max_late`` = 5 and one cluster of offset 8 in each frame, one-cycle event pulses on the
       divided clock alternate between its two phases, so half are lost. Three late clusters in one
       frame give one pulse.
     - serious
     - Counters run on ``clk_core`` and add a count per cycle, and the AXI slave reads them as a
       synchronous path.
     - bench run late_overflow
   * - R4
     - ``max_late`` changed from 15 to 3 at frame 16. Crossing 10 keeps a cluster of offset 4 from
       frame 14 and drops one of offset 10 from frame 20, matching neither setting. A block boundary
       between the two writes of one setting runs a block with half the change.
     - serious
     - Staging and commit registers, and settings applied by the crossing being worked on (four
       sets since S3).
     - bench run config
   * - R5
     - Crossing 100 leaves slots 4 and 5 at address {36, 2}, and crossing 4196 with one cluster reads
       them as valid because the stored crossing number repeats. Unwritten words after power-up fill
       the ECC counters.
     - serious
     - The slot count is the only validity test, and the counts are cleared by reset and
       ``fc_resync``.
     - bench run errors, four-state simulation
   * - R6
     - After ``rst_n`` alone mid-traffic the decoders restart at an arbitrary word with the crossing
       at 0, so cluster bits are read as tags and shifted words enter the ring.
     - serious
     - After a core reset link words are discarded and no block leaves until the first
       ``fc_resync``.
     - bench runs reset_core and resync
   * - R7
     - Scanned PLL control registers move ``enable`` and ``config`` on ``clk_scan`` edges inside the
       PLL's setup and hold window. With the core reset on them, a reset alone reconfigures a running
       PLL.
     - serious
     - The registers are on ``clk_ref``, without reset and off the chains. In func the core reset is
       released after the synchronized lock.
     - bench run reset_core, sign-off timing of the PLL pins in all modes
   * - R8
     - Adding the full 4.6 ns insertion delay to the ``ser_data`` launch leaves -1.45 ns against the
       4.2 ns output delay.
     - not adopted
     - Port budgets count from the mean clock arrival at the registers, the sign-off convention, so
       the tree latency cancels. The insertion delay limit stands as its own target.
     - flat timing across both levels, with the insertion delay reported
   * - R9
     - Six compare-exchange stages in three pipeline stages take three cycles, not two.
     - minor
     - The latency table ends at 89 with one cycle in hand.
     - bench run workload (``latency_cycles``)
   * - R10
     - With a 0.6 ns SRAM clock lead and 5% OCV, ``A_DIN`` hold at the slow corner (0.97 to
       1.03 ns) misses by about 0.18 ns on 52 pins of each SRAM.
     - minor
     - The lead is about 0.8 ns.
     - hold at the SRAM pins at both corners before routing
   * - S1
     - Three stubs on each of the eight chips in one crossing make 24 for a block with room for 40,
       but the limit of 12 stubs per crossing drops 12.
     - serious
     - The limit is removed. The merger queues the ranked lists and merges four stubs per cycle,
       and the header count comes from the valid bits.
     - bench run ring
   * - S2
     - ``clk_axi`` is divided inside the block, so the AXI master has neither its clock nor its phase
       at the boundary, and the 7.5 ns budgets refer to a clock it cannot see.
     - serious
     - ``clk_axi`` is forwarded on ``clk_axi_out`` on the south edge, and the AXI ports are timed
       against it in func and bypass.
     - sign-off timing in func and bypass, bench run axi
   * - S3
     - Commits for blocks b and b+1. Crossing 8b+7 closes during block b+2, so with one shadow set
       the correlator takes the settings of block b+1 for it.
     - serious
     - Four configuration sets selected by the block number mod 4, and the correlator takes its set
       at the close read.
     - bench run config
   * - S4
     - Three crossings after an ``fc_resync`` a cluster of offset 10 targets crossing -7, whose slot
       count crossing 9 takes over, so crossing 9 reads a ring word that it never wrote.
     - serious
     - A cluster whose offset exceeds the crossings since the last ``fc_resync`` is late, dropped
       and counted.
     - bench run late_overflow
   * - S5
     - ``fc_resync`` arrives while block b streams and crossings of block b+1 close. Whether the block
       finishes, what becomes of the stubs in flight and which number the next block takes is
       undefined.
     - serious
     - A block whose ``ser_start`` left by the cycle after ``fc_resync`` completes, everything else
       from before is discarded, and the next block is block 0. The counts whose order is free are
       listed.
     - bench run resync
   * - S6
     - With ``rst_n`` asserted alone the AXI slave accepts a ``COMMIT_p`` write and answers OKAY, but
       ``cfg_commit`` reaches a partition in reset and is lost.
     - serious
     - The AXI readies stay low until the core reset, synchronized to ``clk_axi``, is released. The
       outcome of each reset alone is specified.
     - bench run reset_core
