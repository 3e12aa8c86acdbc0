Spare cells and revision
========================

Release 1.2 adds spare cells to both levels and a revision field that a metal-only change can set (Mayville-SF
plan, Spare cells and revision). The function, the testbench, the outlines, the pins and the budgets are
unchanged. The figures below come from the release run of ``a0db4ce`` (run record Release 1.2), whose netlists
and final DEFs are byte-identical to the working build they were first read on. Every timing, drop and power
figure rests on the typical-only SRAM views and is an estimate.

What was built
--------------

The spare stage (``make sf_bank-spares``, ``make snoop_filter-spares``, checkpoint ``spares.odb``) runs after
stitching and before detailed placement. Its logs give the clusters and the reach:

.. code-block:: text

   spares: cluster 0 of pipeline at 21.98 45.09 um, 22 cells, flops on clk/clk
   ...
   spares: reach to a gate largest 22.0 um (u_prefix_table.g_entry[0].count_q[7]$_SDFF_PP0_), mean 7.9 um
   spares: reach to a flop largest 21.2 um (u_prefix_table.g_entry[0].count_q[7]$_SDFF_PP0_), mean 8.4 um
   spares: 12 clusters (8 for the groups, 4 for reach), 264 cells, 1146 served registers, limit 25.0 um

   spares: cluster 0 of node0 at 50.00 31.05 um, 24 cells, flops on clk/clk/ring_clk/ring_clk
   ...
   spares: reach to a gate largest 35.5 um (gen_pair[3].u_counters.event_q[2]$_SDFF_PP0_), mean 10.3 um
   spares: reach to a flop largest 35.3 um (gen_pair[4].u_counters.event_q[7]$_SDFF_PP0_), mean 10.9 um
   spares: 15 clusters (12 for the groups, 3 for reach), 346 cells, 496 served registers, limit 40.0 um
   spares: revision bits in 16 tie cells

The clock tree stages join the spare flops to their nearest leaves after the trees are built (``cts: 24 spare
flops on their nearest leaves``, ``clock: 46 spare flops on their nearest leaves``). ``make check-spares`` then
holds each final layout to the stage's list:

.. code-block:: text

   planned: 346 spare cells in 15 clusters, ...; 16 revision cells
   PASS  every planned spare present: 362 cells
   PASS  none resized: every cell as planned
   PASS  none moved: every cell at its planned place
   PASS  all fixed: every cell FIXED
   PASS  inputs tied: every input of 331 spares on its cluster's tie cell (15 tie cells)
   PASS  outputs open: no spare drives a net
   PASS  flops clocked: the clock pins of 46 spare flops on clock tree nets
   PASS  revision: 8 bits, each on one of its two tie cells, reads 0x00
   SPARES PASS

The same check on release 1.1's final top layout and netlist, which hold no spare, fails as it should (exit 1):

.. code-block:: text

   FAIL  every planned spare present: 256 missing, such as ['spare0_flop0', 'spare0_inv_1', 'spare0_inv_2']
   FAIL  inputs tied: no spare found in the netlist
   FAIL  flops clocked: no spare flop found in the netlist
   FAIL  revision: bit 0 is driven by 0 tie cells; bit 1 is driven by 0 tie cells; bit 2 is driven by 0 tie cells
   SPARES FAIL (4 failed)

That run used the list of the first trial build (256 cells), and it also showed that a check of connections
could pass with nothing to check, so the check now fails when it finds no spare or no spare flop.

What failed on the way
----------------------

* The first revision wrapper instantiated the kit's tie cells behind a test of the ``SYNTHESIS`` macro, because
  the testbench's cell models hold no tie cells. Sign-off's ``design`` check refused it (``rtl/tool_switches: 1
  places where one tool reads other code than another``). The wrapper now assigns each bit's constant in a module
  of its own, ``sf_revision_bit``, which synthesis keeps with its port, so that each bit leaves through its own
  tie cell. The spare stage adds the tie cell of the other value. ``design`` then passed (14 of 14).
* The first spare stage left the spare flops on the clock net for the tree builder. The bank's builder then hung a
  few of them on its upper levels, the tree stage took its levels above 294 "leaves" instead of about 30, and the
  root net broke the slew limit on 24 pins by up to 177.6 ps (``clkbuf_west_a_b_a_a/A 320.0 497.6``). The ECO
  stage stopped on those. The tree stages now take the spare flops' clock pins off the clock net before the
  trees are built and join them to the nearest ungated leaf afterwards, and the bank's tree has 30 leaves again.
* The first placement put clusters at the farthest served registers, which left six ``ring_clk`` spare flops for
  five ring nodes and one cluster beside the eight credit counters (review SP-1, SP-2). Clusters now go by each
  unit's demand, and only registers still beyond the limit get further ones.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures are from the whole sign-off runs of each release, power at sign-off's own corner and workload,
leakage in the same runs. Flat figures are from ``make flat-timing``, hold cells are the repair's ``hold``
instances in the final DEF, and the SLVT share is that of ``make check-slvt``.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - Bank 1.1
     - Bank 1.2
     - Top 1.1
     - Top 1.2
     - Flat 1.1
     - Flat 1.2
   * - Spare cells
     - 0
     - 264
     - 0
     - 346, and 8 revision tie cells added
     - 0
     - 2,458
   * - Routed cells
     - 18,292
     - 18,317
     - 34,381
     - 34,978
     -
     -
   * - Core utilization
     - 62.84%
     - 63.13%
     - 79.72%
     - 79.82%
     -
     -
   * - Leakage power
     - 0.395 mW
     - 0.396 mW
     - 0.034 mW
     - 0.033 mW
     -
     -
   * - Total power (clock)
     - 18.32 mW (1.04)
     - 18.39 mW (1.09)
     - 152.62 mW (2.06)
     - 153.27 mW (2.07)
     -
     -
   * - Worst setup at SS, ``func`` / ``shift``
     - +78.5 / +4311.2 ps
     - +90.1 / +4306.0 ps
     - +100.4 / +247.1 ps
     - +116.1 / +205.1 ps
     - +67.0 / +247.2 ps
     - +56.5 / +205.1 ps
   * - Worst hold at FF, both modes
     - +6.1 ps
     - +6.4 ps
     - +1.9 ps
     - +4.0 ps
     - +6.2 ps
     - +6.5 ps
   * - Hold cells
     - 571
     - 416
     - 1,702
     - 1,906
     -
     -
   * - SLVT share
     - 0.8%
     - 0.9%
     - 5.6%
     - 5.2%
     -
     -
   * - Static drop, worst rail
     - 0.403%
     - 0.403%
     - 0.352%
     - 0.334%
     - 1.102% VDD
     - 1.110% VDD
   * - Largest reach to a spare gate / flop
     -
     - 22.0 / 21.2 um
     -
     - 35.5 / 35.3 um
     -
     -
   * - Die area
     - 8,721.0 um²
     - 8,721.0 um²
     - 94,094.5 um²
     - 94,094.5 um²
     -
     -

The flat spare count is eight banks of 264 and the top's 346 (2,458), with the top's 8 added revision cells apart.

Figures that got worse, and why:

* Bank clock power, 1.04 to 1.09 mW, and total power, 18.32 to 18.39 mW: the 24 spare flops are clocked sinks
  on the leaves, each with its clock pin's internal power at 800 MHz.
* Bank register skew at SS, 24.5 to 31.9 ps over the 3,728 functional registers (32.6 ps with the spare flops,
  which lie inside that spread). The clusters moved the placement, and the builder put a second leaf buffer
  (``clkbuf_leaf_32_clk``) behind leaf 8 under hub ``east_b_b``. The registers on it, ``rsp_valid``,
  ``binv_valid`` and the prefix table's pending entry among them, arrive at 202 ps against a mean of 184 ps. The
  hub balance evens the means under each hub, not such a branch. The bank's budgets still pass flat.
* Top hold cells, 1,702 to 1,906. The top's netlist changed with the bank's new slow view, which its synthesis
  reads (19,961 cells against 19,730), and the placement with it. The clock tree stage padded 1,596 paths
  against 1,476 and routing 294 against 191, with the same margins. Not read path by path.
* Flat setup at SS in ``func``, +67.0 to +56.5 ps, on the same port-to-port path from ``rst_n`` to a
  ``req_ready`` output (now ``req3_ready``). Its data arrive 10.8 ps later, from a larger load on the ``rst_n``
  input buffer and a stronger but farther AND gate in the new placement.
* Flat setup at SS in ``shift``, +247.2 to +205.1 ps, on the same crossing from a ring node's command register to
  its counters under their 1.25 ns limit, with the node's cells placed farther apart.
* ``ring_clk`` skew at SS, 10.2 to 17.9 ps over the 785 functional ring registers (19.2 ps with the 16 spare
  flops, which lie inside that spread). The builder made the ring's tree again on the new placement. The ring
  runs at 10 ns, where this costs nothing.
* Top total power, 152.62 to 153.27 mW: the 46 clocked spare flops (clock power 2.06 to 2.07 mW), 204 more hold
  cells and 2% more wire in the new placement. Top leakage fell a little (0.034 to 0.033 mW at sign-off's corner),
  as the repair used fewer SLVT cells (5.2% against 5.6%).
* Top sign-off setup in ``shift``, +247.1 to +205.1 ps, the crossing above.
* Combined drop, 1.102% to 1.110% VDD at ``u_bank7``: the top's own drop there rose from its cells' new places
  (0.708%), the bank's share is unchanged (0.403%). The top's own worst rail fell from 0.352% to 0.334%.

Better: bank setup at SS +90.1 ps (+78.5), top setup +116.1 ps (+100.4), top hold +4.0 ps (+1.9), bank hold cells
416 (571).

The ECO stage's hold aim at the top
-----------------------------------

The top's ECO stage aims at 2 ps of hold on parasitics extracted as sign-off extracts them. In release 1.1 it
reached 2.1 ps by its own reading, and sign-off then read +1.9 ps on an input port into an ingress register
(``req3_flit[36]`` to ``gen_port[3].u_ingress.skid_q[36]``). The input's delay counts from a reference register
near the mean clock arrival, which each session picks for itself. The stage's pick was
``u_rsp_xbar.gen_buffer[5].gen_entry[3].entry_q[29]``, clocked at 219.2 ps at FF, and sign-off's was
``u_rsp_xbar.gen_buffer[1].gen_entry[0].entry_q[22]`` at 219.0 ps, so sign-off saw the data 0.2 ps earlier. Every
other figure of the two paths is the same to 0.1 ps. The stage learns such a gap only for ends that it already
reads under its aim, so it stopped at its own 2.1 ps. In release 1.2 the stage read +4.0 ps before any repair
and had nothing to fix, and sign-off read +4.0 ps too, so the aim is met.

Not run
-------

The spare check runs on the final layouts only. No metal-only change was made with the spares, so their use is
shown by the plan and the check, not by a rerouted change. The chain tracer was run on a copy of the bank's final
netlist in which ``spare0_flop1`` had been put by hand between two flops of chain 0, as the plan describes. It
passed and counted the spare as a place of that chain:

.. code-block:: text

   chain 0 length 933 inverted 1
   flops 3728 on chains 3728, spare flops 1 of 24 on chains too
