Mutant equivalence proofs
=========================

A mutant that no bench run catches is answered by a proof that the mutated partition and the
original one give the same outputs under every input that the specification allows, from reset.
``make mutant-proofs`` runs one proof for each file in ``scripts/formal/proofs`` against the mutants
folder of a sign-off run (``SIGNOFF_MUTANTS``, by default ``build/signoff/event_builder/mutants``)
and fails unless every proof closes. ``make mutant-proofs-fault`` shows that the check fails on a
mutant that the bench catches and on a proof cut short by its time limit.

Proof
-----

The proof is made on ``stub_finder``. The inputs of ``sram_2p_256x32`` and ``cluster_ring`` are
internal signals that the specification does not constrain, and the partition ports are the first
ones that it does. ``scripts/formal/mutant_equiv.sh`` builds the proof in these steps:

1. It checks that the proof file names the mutant that the sign-off run drew. The change text must
   equal the row of ``mutants.csv``, and ``mutated.v`` must switch a bit with the same operator (OR
   for stuck at 1, XOR for inverted) on the selector bit of that number.
2. It makes the same one-bit change again with ``mutate`` on the cell and pin that sign-off names,
   in the partition as ``read_slang`` reads it. Sign-off's ``mutated.v`` holds the whole flat top
   with all mutants and is too large to prove.
3. It cuts out the SRAM macros. Both copies read the same free data, which covers any contents and
   timing of the macro. This holds only while the mutation reaches no SRAM pin, which
   ``select -assert-none`` checks on the fan-out of the mutated cell.
4. It exposes the cut points of the proof file (registers) in both copies. The miter compares them
   like outputs, and both copies read the same free value behind them.
5. It places original and mutant in a miter under ``scripts/formal/partition_equiv.sv``, which states
   the input constraints, and runs SymbiYosys with ABC (``scorr`` then ``pdr``) under a time limit.

The clock gate cell is modelled as its latch and AND gate (``clock_gate_cell.v``), and the proof runs
on ``clk2fflogic`` with one step per clock phase, so the gated clocks and the asynchronous resets act
as in the cells. Registers without reset start at zero in both copies.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input constraint
     - source
   * - ``rst_n`` low in the first cycle, asserted at any time, released after a falling clock
       edge and only after two rising edges in reset
     - *Event builder specification*, Resets (core reset, synchronized at the top)
   * - all other inputs change only at a rising clock edge
     - *Event builder interface*, Partition ports (registered on both sides)
   * - ``west_in_*`` of ``u_finder0`` and ``east_in_*`` of ``u_finder3`` are zero
     - *Event builder interface*, Partition ports
   * - ``scan_en`` low
     - integration notes, Static pins (low outside scan)

``fc_resync``, ``cfg_commit``, the links and the other neighbour inputs are free. The result is one
of these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - result
     - meaning
   * - proved
     - no input sequence makes an output or a cut point differ
   * - counterexample
     - a partition port differs. ``mutant_N.trace.txt`` lists the inputs cycle by cycle.
   * - undecided
     - the time limit ran out, or only a cut point differs. A cut point is stricter than the ports,
       so the mutant stays a survivor.

Control survivors of rel-3
--------------------------

The two control survivors of the top's mutation check in run rel-3 were proved against a copy of
that run's ``mutants.csv`` and ``mutated.v``. Both proofs run in ``u_finder`` partitions whose end
neighbour inputs are tied.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - mutant
     - change
     - cut points
     - result
   * - 98
     - ``read_issued`` of ``u_finder3.g_chip[0].u_ring.g_bank[0].u_bank`` never reset
     - correlator registers that drive no port
     - counterexample after 104 cycles (3 min)
   * - 101
     - ``readback_load[2]`` inverted in the close gate enable of ``u_finder0.g_chip[0].u_ring``
     - correlator registers that drive no port
     - undecided, time-out after 900 s (PDR at frame 17)

Neither mutant is shown equivalent, so both stay survivors. Mutant 98 is visible at the partition
ports. In its trace a core reset asserts (cycle 54) while a close read of bank 0 is in flight, so
the mutant loads that bank's read register once more at the first edge inside the reset. After the
release, ``fc_resync`` is sent again while a crossing closes (cycles 99 and 102), the close then
merges bank-0 words that were not read again, and the two designs decode different stale words.
``event_corrected`` and ``event_uncorrectable`` of chip A differ in cycle 104 (original 1 and 1,
mutant 0 and 2), which the top counts in ``COUNT_6_3`` and ``COUNT_6_4``. The SRAM data in the proof
is free, so a bench test has to store words whose stale read decodes differently, for example with
error injection on. The proof does not settle whether the specification fixes the count of the
original in this case, because the close was cut by the resynchronization.

Mutant 101 was tried first with the close registers of the ring as cut points. They differ, as the
mutant reloads the slot-2 register between the loads of the original, so the ring alone cannot
decide it. With the cut at the correlator, PDR did not close in 900 s. The argument of the bench
record (the register holds the same word when the correlator samples it) relies on the word phases
running undisturbed, and a ``fc_resync`` during a close breaks that order, as the trace of mutant 98
shows.

Fault case
----------

``make mutant-proofs-fault`` runs two planted cases (``tests/cases/mutant_equiv_*.cfg``):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - result
   * - mutant 5 of rel-3 (``!block_load`` stuck at 1 in ``u_finder3.u_control.pending``), caught by
       the bench run bypass
     - counterexample after 7 cycles, ``cfg_applied`` differs
   * - mutant 101 with a time limit of 5 s
     - undecided (TIMEOUT)

Both fail the check, and the fault case passes.

Not covered
-----------

The registers without reset start at zero in both copies, as in sign-off's own proofs, rather than
at any equal value. The neighbour inputs of the middle partitions are free, which is wider than what
a neighbour can send. The partition survivors of sign-off's partition run (101, ``resync`` never reset,
and 103, ``pending`` never reset) were not run. They need a case for the partition as top in
``mutant_equiv.sh``, with all neighbour inputs free.
