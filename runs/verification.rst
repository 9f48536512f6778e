Verification runs
=================

The top's bench reaches every line and branch of the RTL at both levels once the run
``saturation`` is added. The four-state simulation finds no unknown control output after the reset
sequence. Both chains of the routed partition and all eight chains of the routed top shift a
random pattern through in exactly their traced length. Both simulations were also seen to fail
on planted faults.

Coverage
--------

``make coverage`` runs ``signoff run signoff/event_builder.toml --only coverage`` and the same for
``signoff/stub_finder.toml``, into ``build/verif/cov_top`` and ``build/verif/cov_finder``. The
partition is covered where it stands in the top's bench, so both levels run the same runs.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
     - folder
   * - event_builder
     - ten runs, no exclusion
     - 99.79 % (970 of 972)
     - 98.42 % (312 of 317)
     - ``build/cov_top``
   * - event_builder
     - ten runs, one exclusion
     - 100 % (967 of 967)
     - 99.68 % (308 of 309)
     - ``build/verif/cov_top``
   * - event_builder
     - eleven runs, one exclusion
     - 100 % (967 of 967)
     - 100 % (309 of 309)
     - ``build/verif/cov_top_new``
   * - stub_finder
     - ten runs
     - 100 % (401 of 401)
     - 100 % (117 of 117)
     - ``build/verif/cov_finder``
   * - stub_finder
     - eleven runs
     - 100 % (401 of 401)
     - 100 % (117 of 117)
     - ``build/verif/cov_finder_new``

With ten runs the top missed the saturating branch of ``event_counters`` and the path of
``stub_merger`` in which a stub set waits in its input register for room in the queue::

    rtl/event_counters.sv:23   event_counters  cond_then  return sum[16] ? 16'hffff : sum[15:0];
    rtl/stub_merger.sv:223     stub_merger     cond_then  assign arrival_base = in_waiting ? in_base : used_before;
    rtl/stub_merger.sv:240     stub_merger     if         end else if (write_late) begin

The run ``saturation`` first sends crossings of 13 and 27 stubs that fill one block to exactly 40,
followed by crossings of 27, 4, 1, 1 and 2 stubs. The merge engine takes seven cycles for each
27-stub set, so three sets stand in the merger's queue. Every crossing of the next 4,800 then
carries 19 stubs, which leaves 112 stubs beyond 40 in each block. ``BLOCK_DROP`` reaches 65,535
after about 585 blocks and stays there, and ``COUNTER_CLEAR`` then returns it to zero. All blocks
and counters match the model.

The waiting path cannot be reached in the top with ``CLUSTERS`` = 4, and is excluded from the
top's coverage in ``signoff/event_builder.toml``. A set waits only if it arrives while three sets
are queued and the engine is busy. A set of K stubs takes ceil(K/4) cycles, and a trace of the
queue over every stub count per crossing at the three-cycle spacing shows that a wait needs at least
29 kept stubs in the last crossing of one block and again in the first crossing of the next, with
the crossings between them small. Two partitions cannot both give eight stubs in one crossing, so a
crossing of the top gives at most 27 stubs. A probe added to a copy of the RTL saw the queue hold
three sets four times in the saturation run and no set wait.

Merger queue-full wait
~~~~~~~~~~~~~~~~~~~~~~

The merger's own testbench (``tb/stub_merger_tb.sv``, ``make merger-wait``, in CI) drives the
merger through its ports with up to 32 stubs a crossing, which the ports carry, one set every three
cycles. Its expectation is built from the block format, the latency table and the model's ranking:
the stubs of each block in crossing order and by bend, the first 40 kept, each slot written to the
lanes before its word leaves and not before the block two earlier has read it, and the drop
counts, ``crossing_last`` and ``block_close`` at their cycles.

.. list-table::
   :header-rows: 1

   * - case
     - stubs per crossing
     - result
   * - steady
     - four random blocks of at most 12
     - 158 placed, 72 dropped, no wait
   * - wait
     - block 0 ends with 32, block 1 starts with 32
     - the set of block 1 crossing 4 waits one cycle (cycle 212) and lands in slots 35 to 37
   * - no_wait
     - as wait with block 0's last crossing cut to 8
     - no wait, block 1 on the lanes equal to the wait case
   * - wait_full
     - block 0 ends with 30, block 1 starts with 32 and reaches 40
     - the waiting set keeps 2 of 9, the later sets are dropped, count 40 with overflow
   * - late
     - 26, then 30 across a block boundary
     - written late at its count without waiting
   * - random
     - eight blocks, 29 to 32 kept stubs on both sides of each boundary
     - four waits

On the RTL every case matches (``MERGER WAIT PASS``, ``in_waiting`` high in 6 cycles, the
assertion ``input_room`` active in those cycles and held). Three mutants of the wait, in one
copy of the RTL made by the script, each fail the testbench: ``arrival_base`` or ``arrival_kept``
taken from the set in hand while a set waits, and ``in_waiting`` never cleared. Only crossing 4
ever waits at this spacing, so ``in_tag`` always equals the block's tag at the late write and a
mutant of ``arrival_tag`` cannot be told apart. The testbench drives only the three-cycle spacing,
no resync near a wait, ``stream_active`` and ``scan_en`` low, and one seed.

The top bit of the 21-bit block number in ``COMMIT_p`` first rises after 2^20 blocks (0.21 s of
traffic), and the 24-bit crossing number wraps after 2^24 crossings (0.42 s). No bench run of
sign-off reaches either, and neither is a line or a branch.

Counter wrap
------------

The run ``wrap`` (``make wrap``, ``scripts/sim/wrap.sh``) writes the start value into
``u_stub_merger.block`` and ``u_register_bridge.arrival_block`` 12 cycles after word 0 of crossing 0,
while both hold 0, and gives the model's stream the same start. Two streams start 8 blocks short of
the top bit of the block number (0x0FFFF8) and of its wrap (0x1FFFF8). The headers of blocks 6 to 9
are checked against crossing numbers worked out from the interface, every block word by word
against the model, and two commits timed to land on blocks 7 and 8 read back from ``COMMIT_p``::

    CASE wrap: block 0fffff to 100000, crossing 7ffff8 to 800000, COMMIT_0 0fffff COMMIT_1 100000, matches
    CASE wrap: block 1fffff to 000000, crossing fffff8 to 000000, COMMIT_2 1fffff COMMIT_3 000000, matches

With ``+wrap_fault`` the bench expects block numbers one bit short, and the run fails. Sign-off's
bench check does not allow a bench to reach inside the design, so the deposit is compiled only
with ``WRAP_DEPOSIT`` and the run is built by the script with Verilator, outside sign-off. The
build takes about 37 minutes and the run under a second (commit edaa8e9). The deposit shows the
header format, the wrap and ``COMMIT_p`` on both sides of it, but not that the counters reach those
values by counting.

The run ``saturation`` simulates 136 us and took 1.38 s in the bench check, against 3.2 s for the
other ten runs together. The mutation check with the eleven runs gave the same result as before,
with the same two control survivors (:doc:`mutants`)::

    all:     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Four-state simulation
---------------------

``make four-state`` runs ``scripts/sim/four_state.sh``. Icarus 13 accepts only one variable index
into a packed array, which ``event_counters``, ``axi_registers`` and ``stub_merger`` exceed, so the
script elaborates the RTL with Yosys (``read_slang``, ``proc``, no optimisation) and simulates
that netlist with the kit's cell and SRAM models. The PLL model's check that ``config`` stays still
while locked is left out of a run-time copy, because Icarus cannot parse its property.

SRAM contents and every register start unknown. The bench follows the start-up order of *Event
builder integration notes*, Reset sequencing: power-up with every input unknown for 1 ns, then the step 1
pins, ``pll_config``, ``pll_enable``, lock, ``rst_n``, ``axi_aresetn``, the configuration writes,
``fc_resync`` and 64 frames with stubs. Data inputs (links, AXI address and data, ``scan_in``,
``pll_config``) stay unknown until they carry something. A second run starts in bypass, with
``pll_bypass`` set from power-up and the PLL left off.

From the second ``clk_ref`` cycle on, at each falling edge of ``clk_ref`` and of the core clock, it
checks the top's control outputs (``ser_start``, the AXI readies, valids and responses,
``clk_axi_out``, ``pll_lock``, ``scan_out``), ``ser_data``, ``axi_rdata`` while ``axi_rvalid`` is
high, and the control outputs of each partition (``stub_strobe``, ``stub_valid``, ``cfg_applied``,
both edge-valid buses, ``scan_out`` and the six event counts). At the end it reads every chip's
counters. The corrected and uncorrectable counts stay zero, so unwritten ring words are neither read
nor counted (review case R5)::

    four-state func: 1283 samples from 49.9 ns, 24 blocks with 320 stubs, 43 register reads, 0 unknown
    four-state bypass: 1520 samples from 49.9 ns, 24 blocks with 320 stubs, 43 register reads, 0 unknown
    FOUR-STATE PASS

``make four-state-fault`` copies the RTL with the reset of ``axi_bvalid`` removed and passes only if
the check then fails on ``axi_bvalid``::

    UNKNOWN 49.900 ns (power-up): axi_bvalid at clk_ref fall
    ERROR write 100 not accepted
    FOUR-STATE FAIL

Scan shift simulation
---------------------

``scripts/sim/scan_shift.sh`` traces each chain in the netlist from ``scan_in[i]`` to
``scan_out[i]`` through buffers, inverters, lockup latches and partition instances, counting the
scan flops. It fails on a chain that branches, ends or closes on itself, on a missing chain and on
a scan flop left off every chain. Verilator then shifts a random pattern, twice the longest chain,
through all chains at once with the cells modelled from the kit's Liberty (the clock gates from
``scripts/sim/clock_gate_cells.v``) and the macros as empty boxes, and compares each ``scan_out``
with the pattern delayed by the traced length. It also reports the delay at which the output
matches.

Every routed partition so far gives the same two chains, each shifting in exactly its traced
length with no wrong bit (989 and 990 bits compared):

.. list-table::
   :header-rows: 1

   * - netlist
     - chain 0 (traced, shift)
     - chain 1 (traced, shift)
     - scan flops on chains
   * - run sf-r1, ``build/stub_finder_route``
     - 956, 956
     - 955, 955
     - 1,911 of 1,911
   * - run sf-r2, ``build/sf_a``, with ``scan_out`` port buffers
     - 956, 956
     - 955, 955
     - 1,911 of 1,911
   * - ``build/stub_finder``, variant base
     - 956, 956
     - 955, 955
     - 1,911 of 1,911
   * - ``build/stub_finder``, variant eco1
     - 956, 956
     - 955, 955
     - 1,911 of 1,911
   * - ``build/stub_finder``, variant eco2, the accepted partition
     - 956, 956
     - 955, 955
     - 1,911 of 1,911

``make scan-shift-fault`` ties one pin of the flop in the middle of chain 0 low in two netlist
copies, the scan enable in one and the scan input in the other, and passes only if both fail. On
``build/stub_finder`` (variant base) that flop is ``u_correlator.left_near[3]``, the 479th of 956::

    chain 0 scan_in[0] -> scan_out[0]: traced 956 flops, shift length -1, 511 of 989 bits wrong: FAIL
    scan: ERROR chain 0 from scan_in[0]: u_correlator.left_near[2]: ends without reaching scan_out, after 478 flops

``make scan-shift-event_builder`` ran on the routed top (``build/event_builder``, variant base,
``6_final.v`` of 23:31) with the accepted partition (``SCAN_FINDER_NETLIST`` set to variant eco2).
Before that, the top's databases after placement, after two runs of the clock tree and after
global routing were written out as Verilog and gave the same result. Each of the eight chains runs
through one partition chain and 676 or 677 of the top's 5,415 scan flops, and chain 0 passes a
lockup latch into the AXI registers. All 13,059 scan flops are on the chains::

    chain 0 scan_in[0] -> scan_out[0]: traced 1633 flops, shift length 1633, 0 of 1666 bits wrong: PASS
    chain 1 scan_in[1] -> scan_out[1]: traced 1632 flops, shift length 1632, 0 of 1667 bits wrong: PASS
    chain 2 scan_in[2] -> scan_out[2]: traced 1633 flops, shift length 1633, 0 of 1666 bits wrong: PASS
    chain 3 scan_in[3] -> scan_out[3]: traced 1632 flops, shift length 1632, 0 of 1667 bits wrong: PASS
    chain 4 scan_in[4] -> scan_out[4]: traced 1633 flops, shift length 1633, 0 of 1666 bits wrong: PASS
    chain 5 scan_in[5] -> scan_out[5]: traced 1632 flops, shift length 1632, 0 of 1667 bits wrong: PASS
    chain 6 scan_in[6] -> scan_out[6]: traced 1633 flops, shift length 1633, 0 of 1666 bits wrong: PASS
    chain 7 scan_in[7] -> scan_out[7]: traced 1631 flops, shift length 1631, 0 of 1668 bits wrong: PASS
    SCAN SHIFT PASS

OpenROAD writes the PLL's pin ``config``, a Verilog keyword, without escaping it, and after the
clock tree the delay chain at the core root has instances named like their output nets
(``clk_core_delay_0``), which Verilator rejects. The script therefore escapes the pin and renames
those instances in run-time copies of the netlists.

CI time
-------

.. list-table::
   :header-rows: 1

   * - target
     - time on two threads
   * - ``coverage``
     - 151 s and 109 s
   * - ``four-state``
     - 13 s
   * - ``four-state-fault``
     - 8 s
   * - ``scan-shift-stub_finder``
     - 44 s
   * - ``scan-shift-fault``
     - 56 s
   * - ``scan-shift-event_builder``
     - 183 s (routed top)

Not checked
-----------

The run ``saturation`` has not been timed on the netlists of the gate-level check. By simulated
time it should take about 1.6 times as long as the workload run there. The four-state simulation
covers the start-up in func and bypass, not in scan.
