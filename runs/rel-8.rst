Run rel-8: release 1.3
======================

Run rel-8 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 9f256cd, the
mended RTL, with ``build/`` empty, on 15 cores, from 06:45:54 to 11:07:06 (UTC, 25 December 2026),
4 h 21 min, ending with ``signoff: 25 passed, 0 failed``. Both levels give SIGNOFF PASS under the
release bars, with the lock compared and the record check passed against ``runs/signoff.csv``
(partition 30 checks, top 31), every own step of
``make signoff`` passes, the hand-off among them, and ``signoff/pending`` is empty. Its layouts are
release 1.3. The run shared the machine with ``.ci/run`` on a fresh clone of the same commit, at
nice 10, for its first 40 minutes (``ci: 21 passed, 0 failed``).

Steps
-----

The lanes are those of ``scripts/signoff.sh``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``four-state``, ``four-state-fault``, ``merger-wait``, ``bench-fault``, ``secded``
     - PASS
     - 340 s in all
   * - ``wrap``
     - PASS, both wraps, and the planted fault fails as it must
     - 314 s
   * - ``stub_finder-signed`` (flow and three post-route rounds)
     - PASS
     - 4,551 s
   * - ``signoff-stub_finder`` (release bars)
     - PASS, 30 checks
     - 1,814 s
   * - ``scan-shift-stub_finder``
     - PASS
     - 36 s
   * - ``checks-antenna-stub_finder``
     - PASS, 0 items on 0 gates
     - 235 s
   * - ``checks-sram-diodes``
     - PASS
     - 1 s
   * - ``pictures-stub_finder``, ``pictures-fault``
     - PASS; the fault cases fail as they must
     - 3 s and 4 s
   * - ``event_builder-abstract``
     - PASS
     - 33 s
   * - ``event_builder-signed`` (flow and ten repair rounds)
     - PASS
     - 8,969 s
   * - ``checks``, ``checks-faults``
     - PASS: flat timing in six sessions, budget margins (least +0.081 ns, func, slow, ``u_finder2``
       ``event_tag[1]``), insertion delay 4.806 ns slow and 2.147 ns fast, spares
     - 428 s and 244 s
   * - ``scan-shift-event_builder``, ``scan-shift-fault``
     - PASS, eight chains of 1,635 to 1,643 flops, no bit wrong
     - 159 s and 46 s
   * - ``checks-antenna-event_builder``
     - PASS: 28 items on 7 gates, none over the bar, 7 of rule Ant.b at most 220
     - 880 s
   * - ``handoff``
     - PASS, 44 files and their manifest, which names the scripts as ``9f256cd``
     - 301 s
   * - ``pictures-event_builder``
     - PASS, 64 clusters (896 cells) marked
     - 5 s
   * - ``signoff-event_builder`` (release bars)
     - PASS, 31 checks
     - 1,461 s
   * - ``mutant-proofs``, ``mutant-proofs-fault``
     - PASS: partition 11 and top 100 proved equivalent; the check fails on a caught mutant and on
       a proof cut short
     - 557 s and 102 s

Repeatability and record
------------------------

rel-8 rebuilt both levels from the RTL in a build folder of its own, and its layouts equal those
of runs rel-6 and rel-7, which were signed off with ``--record`` and wrote the figures of
``runs/signoff.csv``. The final DEF and netlist of the partition's base and eco3 and of the top's
base and every round from eco to eco10 equal those of the rel-6 and rel-7 build folder byte for
byte (``md5sum``), the partition's routed picture equals
``pictures/stub_finder_rel6_eco3_routed_spares.png`` (``cmp``), the top's equals
``pictures/event_builder_rel7_eco10_routed_spares.png``, and every figure of both sign-off runs
equals that of the ``--record`` runs. The MD5 sums of the final layouts are:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - partition ``eco3/6_final.def``
     - ``f78ef55b6e3999964a1835de472030c2``
   * - partition ``eco3/6_final.v``
     - ``b6e16f777b4fec86608a36891204aa17``
   * - top ``eco10/6_final.def``
     - ``62f788863886051c7b9fe6c0cbffa2a7``
   * - top ``eco10/6_final.v``
     - ``c852d2e4d2c48dc2099e6a8671c83fec``

Partition
---------

Sign-off under the release bars (summary lines in ``runs/signoff_stub_finder_rel8.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=3.1011e+05 wire_length_um=1.1119e+06 power_mw=15.696 period_ns=8.317
      setup_slack_ns=0.10696 hold_slack_ns=0.09523 timed_endpoints=17864 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS stub_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

Sign-off under the release bars (summary lines in ``runs/signoff_event_builder_rel8.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6.2818e+05 wire_length_um=2.1796e+06 power_mw=95.64 period_ns=24.95
      setup_slack_ns=0.10307 hold_slack_ns=0.038938 timed_endpoints=56813 exceptions=20 excepted_endpoints=72
    SIGNOFF PASS event_builder: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.103 ns (func, slow), hold +0.039 ns, 628,180 um2, 2.180 m of wire, 95.64 mW. Static IR
drop is 0.101% on VDD (1.22 mV), 0.047% on VSS and 0.031% on each PLL rail. DRC notes that the
kit's extra rules were not run, since this is a release of over 10,000 cells. The paths behind
these figures are those traced in :doc:`rel-7`, whose layout this is.

Not run
-------

- ``make record`` was not run on rel-8's layouts: the record checks of both levels passed under the
  release bars, and every figure equals those that ``--record`` wrote in rel-6 and rel-7.
