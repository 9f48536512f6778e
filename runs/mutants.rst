Mutants
=======

Sign-off draws the mutants of each level from the RTL's text (``signoff help function``): 30 over
all modules and 20 more in control logic. The partition's draw is judged by the top's bench with
the mutant in every ``stub_finder`` instance, the top's by the same bench with the mutant in one
place. The draws have not moved since the RTL freeze, so the survivors of release 1.1's run rel-3
are the ones that the bench had to answer.

Draws of runs rel-4 and rel-5 (release 1.2)
-------------------------------------------

Run rel-4 (``make signoff SIGNOFF_FLAGS=--release`` of commit 231eed6, record `rel-4.rst
<rel-4.rst>`_) drew the same mutants with the bench of 2cfdfbe and later. Run rel-5, the release
run of 1.2 (commit 8e5c70b, record `rel-5-release.rst <rel-5-release.rst>`_), gave the same
verdicts to every mutant of both draws in its ``mutants.csv``, left the same three, caught
partition 10 with ``make secded`` and proved partition 11 and top 101 with ``make mutant-proofs``,
each in the same run:

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - rel-4 and rel-5
     - left, and how it is settled
   * - ``stub_finder``, all modules
     - 26 of 30
     - 28 of 30; 27 proved equivalent by sign-off and redrawn
     - 10, caught by ``make secded``; 11, proved equivalent by ``make mutant-proofs``
   * - ``stub_finder``, control
     - 14 of 20
     - 20 of 20; 94 set aside by sign-off's rule and redrawn
     - none
   * - ``event_builder``, all modules
     - 26 of 30
     - 30 of 30; 15 and 22 proved equivalent by sign-off and redrawn
     - none
   * - ``event_builder``, control
     - 14 of 20
     - 19 of 20; 107 proved equivalent by sign-off and redrawn
     - 101, proved equivalent by ``make mutant-proofs`` in the same run

Of release 1.1's survivors, partition 24, 28, 92, 101 and 103 and top 98 are caught by the bench
(the run that sign-off's ``mutants.csv`` names for each: ring, ring, ring, bypass, reset_core and
reset_core), and partition 10 and 11 and top 101 are left as the table
gives. No mutant of either draw is left without a test or a proof.

Release 1.1 draws
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level, draw
     - bar
     - rel-3 (bench of 9d2941a)
     - bench of 2cfdfbe
   * - ``stub_finder``, all modules
     - 26 of 30
     - 26 of 30, one proved equivalent by sign-off
     - 28 of 30
   * - ``stub_finder``, control
     - 14 of 20
     - 17 of 20, one set aside by sign-off
     - 20 of 20
   * - ``event_builder``, all modules
     - 26 of 30
     - 30 of 30, two proved equivalent by sign-off
     - 30 of 30
   * - ``event_builder``, control
     - 14 of 20
     - 18 of 20, one proved equivalent by sign-off
     - 19 of 20

The figures of the last column come from ``signoff run --only mutants`` on commit 2cfdfbe, the
top's in CI and the partition's in run mutsf, with the RTL of the freeze. Each survivor of rel-3 was answered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - mutant
     - change
     - answer
   * - partition 10
     - ``secded_decoder.sv:46``, the correction compare of data bit 0 stuck at 1
     - ``make secded``: every single error at each of the 32 positions must be corrected; the
       bench fails on the mutant at the first error off position 3. Injection at the ports flips
       only data bits 0 and 1, so the top's bench cannot see it.
   * - partition 11
     - ``correlator.sv:344``, bit 7 of ``packed_key[7]`` stuck at 1
     - proved equivalent on the valid entries of the stub bus (``make mutant-proofs``)
   * - partition 24
     - ``correlator.sv:88``, ``group_best[3]`` stuck at 0 in the seed compare
     - run ring, own against neighbour candidates at every magnitude and at ties
   * - partition 28
     - ``correlator.sv:263``, ``position[1]`` inverted in the low-side compare
     - run ring, seeds at and next to both window and edge limits in every slot
   * - partition 92
     - ``cluster_ring.sv:142``, ``cluster_target[0]`` stuck at 0 in a forward gate enable
     - run ring, forwarded clusters of neighbouring crossings in every slot, slot 0 included
   * - partition 101
     - ``finder_control.sv:49``, ``resync`` never reset
     - runs reset_core and bypass, ``fc_resync`` held over the end of a core reset
   * - partition 103
     - ``finder_control.sv:144``, ``pending`` never reset
     - run reset_core, a pending commit cancelled by a core reset with ``COMMIT_p`` kept
   * - top 98
     - ``sram_2p_256x32.sv:56``, ``read_issued`` never reset
     - run reset_core, a core reset at each word of a close with a double error stored, then a
       close cut by ``fc_resync``
   * - top 101
     - ``cluster_ring.sv:246``, ``readback_load[2]`` inverted in the slot-2 close gate
     - proved equivalent at the ports that the top reads (``make mutant-proofs``)

``make bench-fault`` plants five faults of the same kind in copies of ``finder_control``,
``cluster_ring`` and ``correlator`` and shows that each fails its run.

Proofs and a fault found
------------------------

Release 1.0 recorded prose arguments for the top's two control survivors. Neither held as stated.
A formal equivalence of the mutated and the original partition (`mutant-proofs.rst
<mutant-proofs.rst>`_) gave a counterexample for top 98: a core reset during a bank-0 close read
lets the mutant load the read register once more, and a later ``fc_resync`` that cuts a close
decodes that stale word. Top 101 differs at the partition's ports after an ``fc_resync`` in word 2
of a close, but only on the west export of ``u_finder0``, which is open, and on a stub set that is
replaced before ``stub_strobe``. Its proof compares the ports that the top reads, and partition
11's compares the fields of valid entries, as the interface defines a stub. Sign-off's own proof
compares every output in every cycle, so it replaces neither.

The counterexample of top 98 led to a test of a close cut by a resynchronization. A crossing closes
once frame t+15 has arrived, so an ``fc_resync`` in that frame discards it, and none of its words may
be counted. The frozen RTL counts one corrected word of such a crossing: with single errors on chip 6
in crossings t and t+1 and ``fc_resync`` in word 1 of frame t+15, ``COUNT_6_3`` reads 12 where the
model allows 11. The ring starts the close read in word 1 of frame t+14, and ``fc_resync`` clears the
slot counts but not the read and merge counts, so the cut close decodes and counts what the read
registers hold. The run is ``resync_cut`` (``make resync-cut``), and it stands in ``signoff/pending``
until a functional ECO. It is kept out of sign-off's bench, because a failing run there stops the
coverage, mutation and gate-level checks of both levels (a coverage run with the case in the
resync run ended in ERROR, run pendtest). Run reset_core keeps the part of the case that passes on
the RTL and fails on mutant 98.
