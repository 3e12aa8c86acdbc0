First synthesis: cell counts and the prefix table size
=======================================================

We synthesized both levels at full size at the slow corner (SS, 0.63 V, 100 C) with registers kept as written and
flops limited to those that have a scan twin. The bank counts come from ``make ci-flow`` and the top's from
``make ci-early`` in a clean clone of commit ``e8d3480``.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Registers
     - SLVT share
   * - ``sf_bank`` (each of eight)
     - 24,000
     - 15,287
     - 3,728
     - 1.5%
   * - spine (``snoop_filter`` less the banks)
     - 15,000
     - 19,741
     - 7,074
     - 1.2%

The bank lands at 64% of the estimate with ``PREFIX_ENTRIES`` at 64, the largest accepted value, so no setting within
40 to 64 comes nearer and we keep 64. The prefix table is the biggest single unit (64 entries of 34 flops with their
match and count logic), then the three pipeline stages and the queues. We added nothing to reach the estimate.

The spine is 32% over its estimate. Half of its registers are the ring nodes, the 61 event counters and the
configuration registers, and most of the rest is storage that the plan fixes: the foot response buffers
(four entries of 34 bits for each bank), two back-invalidation entries per bank, the skid buffers and the crossbar
output registers. The counters already share one adder for each bank pair, which saved about 3,700 cells in an
earlier draft. The specification's cell limit for the top is 30,000, so the spine has room, but taps, the clock
tree and repair will take some of it.

Excerpt of the synthesis logs::

    cells 15287  LVT 1879  RVT 13174  SLVT 234  SRAM 0
    SLVT share 1.5% (limit 25%): ok
    cells 19749  LVT 1462  RVT 18053  SLVT 234  SRAM 0
    SLVT share 1.2% (limit 25%): ok

The top's count includes the eight bank instances as single cells. Not yet measured: the cell counts after the clock
tree and routing.
