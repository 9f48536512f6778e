Mutant equivalence proofs
=========================

A mutant that no bench run catches is answered by a proof that the mutated partition and the
original one give the same outputs under every input that the specification allows, from reset.
``make mutant-proofs`` runs one proof for each file in ``scripts/formal/proofs`` against the mutants
folder of the sign-off run at the level that drew the mutant, and fails unless every proof closes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - level
     - mutants folder
     - default
   * - ``event_builder``
     - ``SIGNOFF_MUTANTS``
     - ``build/signoff/event_builder/mutants``
   * - ``stub_finder``
     - ``SIGNOFF_FINDER_MUTANTS``
     - ``build/signoff/stub_finder/mutants``

``make mutant-proofs-fault`` shows that the check fails on planted bad inputs. Survivors that are
not proved keep their files in ``scripts/formal/survivors``, where ``make mutant-proofs`` does not
look.

Proof
-----

The proof is made on ``stub_finder``. The inputs of ``sram_2p_256x32`` and ``cluster_ring`` are
internal signals that the specification does not constrain, and the partition ports are the first
ones that it does. A mutant of the top's draw is proved in its ``u_finder`` partition with the
neighbour inputs tied as at the top, and a mutant of the partition's own draw with all neighbour
inputs free. ``scripts/formal/mutant_equiv.sh`` builds the proof in these steps:

1. It checks that the mutants folder is the draw of the proof file's level (the top module of
   ``mutated.v``) and that the proof file names the mutant that this draw holds. The change text
   must equal the row of ``mutants.csv``, and ``mutated.v`` must switch a bit with the same operator
   (OR for stuck at 1, XOR for inverted) on the selector bit of that number.
2. It makes the same one-bit change again with ``mutate`` on the cell and pin that sign-off names,
   in the partition as ``read_slang`` reads it. Sign-off's ``mutated.v`` holds the whole design
   with all mutants and is too large to prove.
3. It cuts out the SRAM macros. Both copies read the same free data, which covers any contents and
   timing of the macro. This holds only while the mutation reaches no SRAM pin, which
   ``select -assert-none`` checks on the fan-out of the mutated cell.
4. It exposes the cut points of the proof file (registers) in both copies. The miter compares them
   like outputs, and both copies read the same free value behind them.
5. It places original and mutant in a miter under ``scripts/formal/partition_equiv.sv``, which states
   the input constraints and compares the outputs, and runs SymbiYosys under a time limit (ABC
   ``scorr`` then ``pdr`` unless the proof file names another engine).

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

``fc_resync``, ``cfg_commit``, the links and the other neighbour inputs are free. ``OUTPUTS`` in the
proof file selects which outputs are compared. Cut points are allowed only with ``ports``.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - ``OUTPUTS``
     - compared
     - source
   * - ``ports``
     - every output port and cut point in every cycle
     -
   * - ``top``
     - as the top reads them: the stub bus only in the three cycles of a set from ``stub_strobe``,
       no west export of ``u_finder0`` and no east export of ``u_finder3``, every other port in
       every cycle
     - *Event builder interface*, Partition ports (the merger loads its input register with
       ``stub_strobe``, and the end exports are left open)
   * - ``entries``
     - ``stub_valid`` in every cycle, ``stub_chip``, ``stub_address`` and ``stub_bend`` of entry i
       only while ``stub_valid[i]`` is high, every other port in every cycle
     - *Event builder interface*, Stub (a stub is entry i of the stub bus, with its valid bit)

A proof file can also name probes, internal wires of both copies, and a file of properties over
them. The properties are proved in steps on the miter, each step with the engine of
``LEMMA_ENGINES`` (``DEPTH`` for k-induction) and assuming the properties of the earlier steps, with
no output compared. The
equivalence proof then assumes them all. This is sound because each holds in every state that the
constrained inputs can reach. A property that fails or times out leaves the mutant undecided.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - result
     - meaning
   * - proved
     - every property step and the equivalence proof passed
   * - counterexample
     - a compared partition port differs. ``<level>_mutant_N.trace.txt`` lists the inputs cycle by
       cycle.
   * - undecided
     - a property failed or timed out, the time limit ran out, or only a cut point differs. A cut
       point is stricter than the ports, so the mutant stays a survivor.

Results of rel-3
----------------

The proofs ran against the mutants folders of the rel-3 sign-off draws of both levels
(``mutants.csv`` and ``mutated.v`` of ``event_builder`` and ``stub_finder``).

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - mutant
     - change
     - outputs
     - result
   * - top 98
     - ``read_issued`` of ``u_finder3.g_chip[0].u_ring.g_bank[0].u_bank`` never reset
     - ``ports``
     - counterexample after 104 cycles (3 min)
   * - top 101
     - ``readback_load[2]`` inverted in the close gate enable of ``u_finder0.g_chip[0].u_ring``
     - ``top``
     - proved, eleven property steps 90 s and equivalence 123 s
   * - partition 11
     - bit 7 of the last term of ``packed_key[7]`` (entry 7, address bit 6) stuck at 1 in
       ``u_correlator``
     - ``entries``
     - proved, property 38 s and equivalence 156 s

The logs of the last runs are in ``build/verif/mutant_proofs`` (``make mutant-proofs``) and
``build/verif/mutant_proofs_fault``.

Top mutant 98
~~~~~~~~~~~~~

Mutant 98 is visible at the partition ports. In its trace a core reset asserts (cycle 54) while a
close read of bank 0 is in flight, so the mutant loads that bank's read register once more at the
first edge inside the reset. After the release, ``fc_resync`` is sent again while a crossing closes
(cycles 99 and 102), the close then merges bank-0 words that were not read again, and the two
designs decode different stale words. ``event_corrected`` and ``event_uncorrectable`` of chip A
differ in cycle 104 (original 1 and 1, mutant 0 and 2), which the top counts in ``COUNT_6_3`` and
``COUNT_6_4``. The SRAM data in the proof is free, so a bench test has to store words whose stale
read decodes differently, for example with error injection on. The proof does not settle whether
the specification fixes the count of the original in this case, because the close was cut by the
resynchronization. Its proof file is ``scripts/formal/survivors/event_builder_98.cfg``.

Top mutant 101
~~~~~~~~~~~~~~

Inverting ``readback_load[2]`` makes the slot-2 close register of chip A load in every cycle except
the word-0 read-back, always from bank 0 unless it forwards. The correlator takes the register only at
the end of word 2, and then the mutant holds what it loaded at the end of word 1, while the original
holds the word-0 read-back. At ``CLUSTERS`` = 4 no slot count exceeds 4, so no pair-2 read is issued
and bank 0 still shows the pair-1 word in word 1. The argument fails only after an ``fc_resync`` in
word 2 of a close of three or four slots. Word 0 then repeats, the pair-0 read of that word 2 lands
between the two loads, and the correlator takes slot 0's word for slot 2. That word 2 is the first
after the resynchronization, with ``age`` at 0.

Compared at every port in every cycle, this is a difference: the first correlation after the
resynchronization sees a different cluster, which can reach the west export and the stub bus. The
top reads neither. The west export of ``u_finder0`` is left open, and the stub bus of that correlation
is replaced long before ``stub_strobe``, which needs an age of 19. The proof therefore uses
``OUTPUTS=top``.

``scripts/formal/proofs/event_builder_101.sv`` carries the argument in eleven steps, each proved on
the miter under the earlier ones:

.. list-table::
   :header-rows: 1
   :widths: 8 62 18 12

   * - step
     - property
     - engine
     - time
   * - 1
     - original ring of chip A: word phase one-hot or zero, slot counts and read counts at most 4,
       no bank-0 read enable in word 2, no bank-0 read landing at the end of word 0 unless the age
       is 0, and in word 1 of a close of three or four slots the slot-2 register holds the bank-0
       word being decoded
     - k-induction, depth 8
     - 5 s
   * - 2
     - in word 2 with an age other than 0, the slot-2 register is the same in both copies
     - PDR
     - 14 s
   * - 3
     - the other close registers, the word phase, the age, the correlator settings, the neighbour
       imports and chip B's west export are the same in both copies
     - PDR
     - 18 s
   * - 4 to 11
     - the width cut and seed registers from age 2, ``group_best`` in word 2 from age 2 and always
       from age 3, ``stub_valid`` and ``stub_key`` from age 4, ``keep`` from 5, ``selected_*`` from
       6 and the two sorter stages from 7 and 8 are the same in both copies
     - k-induction, depth 8
     - 4 to 19 s each
   * - equivalence
     - ``OUTPUTS=top``, all properties assumed
     - PDR
     - 123 s

Earlier attempts on the same miter were stopped without a result: PDR with ``OUTPUTS=top`` alone
after 11 min (frame 25), with steps 1 and 2 assumed after 8 min, and on step 2 without step 1 after
13 min. Steps 4 to 11 as PDR steps took up to 404 s each, and the one for ``selected_*`` was stopped
after 6 min. As k-induction steps they fail without step 3, because k-induction does not know that
the unmutated state of the two copies is the same. Step 1 with its last property widened to closes
of two slots fails its induction, as it must.

The difference at the partition ports was not run to a trace. It needs a close of three slots, at
least 16 frames after a first ``fc_resync``, and a BMC run with every port compared was stopped at
depth 32 (16 cycles) after 4 min. A bench test at the top cannot show the mutant, because the top
reads neither place where it appears.

Partition mutant 11
~~~~~~~~~~~~~~~~~~~

The stuck bit is bit 7 of the OR term of stub 7 in ``packed_key[7]``, so ``packed_key[7][7]`` is 1
in every cycle. Through ``selected_key`` it becomes bit 6 of the address of sorter entry 7. With
fewer than eight kept stubs, entry 7 of the sorter input is empty, and the network sorts empty
entries behind the valid ones whatever their keys, so only a stub entry whose ``stub_valid`` is low
changes. Sign-off's own proof, which compares every output in every cycle, found that difference
(frame 4 of ``proofs/proof11.log``), and so does the check with ``OUTPUTS=ports``.

With all eight kept, every slot of both chips is a seed, so chip B has no outer cluster and chip A
exports none to it. Seed 3 of chip B can then pair only with the east import, which needs a seed
position of 247 or more, and with an offset of at most 7 the seed address is 240 or more, where
bit 6 is already 1. ``scripts/formal/proofs/stub_finder_11.sv`` states this as a property: in a
word-1 cycle, when ``selected_key`` takes the packed keys, a valid ``packed_key[7]`` has bit 7 set.
PDR proved it on the original in 38 s, and the equivalence with ``OUTPUTS=entries`` closed in 156 s
under it.

Fault case
----------

``make mutant-proofs-fault`` runs planted cases (``tests/cases/mutant_equiv_*``), each into a folder
of its own:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - result
   * - top mutant 5 (``!block_load`` stuck at 1 in ``u_finder3.u_control.pending``), caught by
       the bench run bypass
     - counterexample after 7 cycles, ``cfg_applied`` differs
   * - top mutant 101 with cut points at the correlator and a time limit of 5 s
     - undecided (TIMEOUT)
   * - the proof file of partition mutant 11 against the top's mutants folder
     - refused, not a draw of ``stub_finder``
   * - partition mutant 11 with ``OUTPUTS=ports`` (k-induction, so that the base case finds it)
     - counterexample after 9 cycles, bit 6 of entry 7 of ``stub_address`` differs while the entry
       is not valid
   * - partition mutant 11 with a false property (the mutated bit equal in both copies)
     - undecided, the property step fails

All of them fail the check, and the fault case passes.

Not covered
-----------

The registers without reset start at zero in both copies, as in sign-off's own proofs, rather than
at any equal value. The neighbour inputs of the middle partitions are free, which is wider than what
a neighbour can send. ``OUTPUTS=top`` rests on the top's use of the partition ports and
``OUTPUTS=entries`` on the definition of a stub, so neither proof shows that sign-off's own check,
which counts every output in every cycle, would replace the mutant. No case shows that
``OUTPUTS=entries`` still reports a difference in a valid entry, because every stub needs about 60
cycles from reset. The partition survivors 101 (``resync`` never reset) and 103 (``pending`` never
reset) of the partition draw were not run.
