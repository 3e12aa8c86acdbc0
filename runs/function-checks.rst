First function checks: bench, mutants and coverage
===================================================

We ran the sign-off command's function checks on both levels in a clean clone of commit ``e8d3480`` with
``make ci`` (bench and mutants) and, on the working tree of the same RTL, ``--only coverage`` on the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
     - Figure
   * - ``snoop_filter``
     - bench
     - pass
     - 11 runs; 3.075 lookups per cycle, 8 cycles to every bank
   * - ``snoop_filter``
     - mutants
     - pass
     - bars met, 7 survivors (4 of 30 over all modules, 3 of 20 in control)
   * - ``snoop_filter``
     - coverage
     - pass
     - lines and branches at or above 90%
   * - ``sf_bank``
     - bench
     - pass
     - the top's bench, with the bank tested where it stands as ``dut.u_bank0``
   * - ``sf_bank``
     - mutants
     - fail
     - 22 of 30 caught (73%, bar 85%)

The bank's survivors, from the report::

    fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
    survivor 1 (all): rtl/sf_walker.sv:190: bit 1 of 'row_presence[...] & {CLUSTERS{push_way[w]}}' stuck at 0
    survivor 8 (all): rtl/sf_bank.sv:221: u_walker.binv_room stuck at 1
    survivor 23 (all): rtl/sf_prefix_table.sv:216: u_prefix_table.entry_count[468] stuck at 1 in 'entry_count[i] & search_bit'
    survivor 105 (control): rtl/sf_binv_queue.sv:73: 'storage[i].set == match_set' stuck at 1

They point at three gaps in the bench: the presence bits of walk back-invalidations are not checked bit by bit for
every cluster, no walk meets a full back-invalidation queue, and no test shows which entry the walk picks among
several with different counts, or that a held back-invalidation holds only requests to its own set. The top's
survivors sit in the round-robin mask, the prefix table's count and victim search, and the ring node's reply timing.
Each gets a better test; the design is not changed to remove one.

The whole ``make ci`` took 17.5 minutes on 8 cores with other work on the machine: 11 minutes for the top's mutants,
6.5 for the bank's, 1.5 for the bank's flow through placement with its equivalence proof, and 1 for the top's early
sign-off. CI now gives the sign-off 14 cores.
