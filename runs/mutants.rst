Mutants
=======

The first mutation check of the top's bench (``signoff run signoff/event_builder.toml --only
mutants``, after commit b4b4f3b) caught 23 of 30 mutants in the draw over all modules, three short
of the bar. The bench then gained directed and random cases: every ``COMMIT_p`` read back with each
counter check, commits 1 to 24 core cycles before a block start, each of the three edge-export
entries at every chip boundary with the seed in every slot, crossings with 0 to 8 stubs per
partition, core resets at each link word while crossings close, and both resets together with the
restart phase of ``clk_axi_out``. On commit f0a8477 with that bench::

    all:     100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The two control survivors change no output under any input that the specification allows:

- ``read_issued`` in ``sram_2p_256x32`` never reset. It differs only at the first clock edge inside
  a core reset, when it can load the bank-0 read register once more. The reset clears the ring's
  read and merge counts, so a fresh read always overwrites that register before its next use.
- the slot-2 close register's load enable inverted in ``cluster_ring``. The correlator samples the
  close registers only at the third phase of a crossing, and with ``CLUSTERS`` = 4 no read of the
  third word pair is issued, so the register holds the same word at that edge. With ``CLUSTERS`` of
  5 or 6 this mutant would be visible.

The mutation check takes about five minutes on six threads and runs in CI.
