Derivative W256
===============

The derivative holds each bank's row in one ``fakeram7_256x256`` and takes the base bank's place under release
2.0's top (Mayville-SF plan, Derivative W256). The figures below come from the working build of commit
``4b82642``, rows bank W3, top W1 and flat W1 of the run table, unless a row names another run. Release 2.0's
figures are those of its release run, which the same working build reproduced byte for byte (``make
release-2.0-identity``). The release run of 2.1 repeats them (run record Release 2.1). Every timing, drop and power
figure rests on the typical-only SRAM views and is an estimate.

Floorplan
---------

.. image:: sf_bank_w256_placed.png
   :width: 300

The macro stands flush in the south-west corner, mirrored so that its pin edge faces east at x = 33.25 um, with
the 1.08 um keep-out round it and 14.55 um of rows above it. The logic fills the 53.2 um east of the keep-out and
the strip. The outline, the 174 pins on the east edge and the M5 supply straps are the base bank's, and the
floorplan check passes with its single-row branch (``make w256-check-floorplan``): one SRAM, mirrored, fixed,
flush at (0, 0), keep-out, no row under 14 um, ports, chains and layers. Cells and macro fill 55.86% of the core at
the floorplan and 60.70% after placement (base 56.21% and 61.19%).

Trial at 1.111 ns
-----------------

The first build of the derivative (row bank W1, commit ``bb70368``) was placed with the release flow and timed by
path group at SS in ``func`` with ideal clocks (``make sf_bank_w256-histogram``), beside the base bank placed by the
same flow. Each group's functional figure leaves out scan-input ends.

.. list-table:: Worst setup slack after placement at 1.111 ns (ps), endpoints in brackets
   :header-rows: 1
   :widths: 34 33 33

   * - Group
     - Release 2.0 bank
     - Derivative bank
   * - SRAM to compare
     - +244.7 (526), ``u_presence`` to ``u_pipe.u_response``
     - +165.9 (550), ``rd_out[235]`` to ``u_walker.set_address``
   * - Prefix loop, functional
     - +72.3 (4,697), ``search_bit`` to ``any_survivor``
     - +173.1 (4,697), ``count_q`` to ``candidate``
   * - Bank internal
     - +68.1 (2,415), ``u_queue`` entry to ``occupied``
     - +116.2 (2,363), ``pending_index`` to ``u_pipe.mode``
   * - Bank ports
     - +65.6 (353), ``binv_data[3]``
     - +81.8 (361), ``rsp_data[17]``

No endpoint failed. Global routing of the derivative overflowed 61 tracks on 49 gcell edges at its first pass,
against 3,420 on 2,378 in the base bank, and both ended with none. Around the pin edge (gcells of 0.57 um, columns
of 2.28 um, up to 20 um east of the edge) M4 used 25 to 36% and M5 24 to 53% of capacity by column, with the worst
gcell at 83% (M4) and 92% (M5). The base bank's tag edge read M4 15 to 32% and M5 30 to 59%, and five gcells of M4
stood at 100% in the north-west corner of its compare channel. The trial gave no reason to change the floorplan.

First build and the clock fix
-----------------------------

The first build (W1, W2) passed whole sign-off runs at both grades, but its register skew alone was 30.4 ps at SS
against the plan's 25 ps (23.0 ps at FF), so ``make w256-flat-800`` and ``w256-flat-900`` failed at
``clock-skew`` on the bank as well as on the trunk. The skew came from one group:

.. code-block:: text

   165.2 u_queue.g_entry[2].entry_q[32]$_DFF_P_/CLK  clkbuf_leaf_1__04059_ BUFx4_ASAP7_75t_L  under clkbuf_north_b
   165.4 u_queue.g_entry[2].entry_q[19]$_DFF_P_/CLK  clkbuf_leaf_0__04059_ BUFx4_ASAP7_75t_L  under clkbuf_north_b
   171.0 16 registers on clkbuf_0__04059_           BUFx4_ASAP7_75t_L  under clkbuf_north_a
   mean of the bank's 3,748 registers 186.8 ps, latest 195.6 ps (SS, bank alone)

The request queue's entry 2 has its gate (an ICGx1) in the north strip beside the north hubs, and the builder put
two BUFx4 levels below it. The sizing step had already taken the slowest LVT size of each, so no size moved the 37
registers to the mean. The step now also offers RVT buffers, hold buffers and RVT gates on the derivative level
(``CLOCK_SLOW_CELLS``), and the base bank's tree came out byte for byte as before (its ``tree.odb`` unchanged).

.. list-table:: Bank alone, ``clocks.tcl`` on the final layout (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First build (W2)
     - With slower clock cells (W3)
   * - Registers at SS, min / mean / max, skew
     - 165.2 / 186.8 / 195.6, 30.4
     - 179.2 / 187.3 / 194.1, 14.9
   * - Registers at FF, min / mean / max, skew
     - 100.6 / 116.8 / 123.6, 23.0
     - 106.7 / 116.9 / 122.7, 15.9
   * - Flow's setup at SS and hold at FF, 1.111 ns
     - +58.9, +6.2
     - +45.5, +6.6
   * - Sign-off setup at SS, 800 / 900 MHz
     - +95.3 / +81.3
     - +79.9 / +65.9
   * - Hold buffers
     - 577
     - 554

Abstract
--------

``make w256-checks`` compares the derivative's views with the base bank's and first runs its ten failing cases
(``tests/cases/abstract/run_cases``), each of which failed on its own item:

.. code-block:: text

   pass macro SIZE: 87.534 BY 99.63 in reference, 87.534 BY 99.63 in derivative
   pass signal pins: 174 in reference, 174 in derivative, 174 identical in direction, use, layers and shapes (reference shapes: M4 174)
   pass supply pin VDD: USE POWER, 160 shapes on M5 identical
   pass supply pin VSS: 16 straps on M5 cover the same metal inside the outline (160 pieces in reference, 160 in derivative, cut at other points)
   pass pin order on the right edge: 174 pins in the same sequence
   pass obstruction on M5: 1 shape in derivative, all within the reference's 1 shape
   pass scan chain 0 scan_in[0] to scan_out[0]: length 932 in reference, 932 in derivative, inverted 0 and 0
   pass port budgets signoff/sf_bank.toml against signoff/sf_bank_w256.toml: 18 entries in reference, 18 in derivative
   pass clk load at SS: capacitance 2.7136 and 2.5404 fF (difference 0.1732), ... tolerance 0.3 fF
   pass clock arrival at SS clk: mean 184.66 ps over 3752 flops in reference, 183.22 ps over 3748 flops in derivative, difference -1.44 ps, tolerance 5 ps
   pass clock arrival at FF clk: mean 117.20 ps over 3752 flops in reference, 116.59 ps over 3748 flops in derivative, difference -0.61 ps, tolerance 5 ps
   compare_abstracts: pass

The derivative has 20 spare flops where the base bank has 24, hence 3,748 flops in the clock figures. The port
arcs are not part of the abstract and changed (design review DW-1). Flat timing holds them: the smallest hold
delay from a bank output to the top is 54.2 ps at FF with the derivative banks, 50.0 ps with release 2.0's, and
every flat figure lies inside the bank budgets of both grades in both placements.

The top
-------

``make snoop_filter_w256-final`` read release 2.0's final DEF against the derivative bank's abstract and wrote it
back equal byte for byte (``assemble: DEF equal to build/snoop_filter/final``), so the top's cells, routes,
netlist, parasitics and constraints are release 2.0's. No ECO was needed at the top.

The whole sign-off runs ``snoop_filter_w256`` and ``snoop_filter_w256_900`` passed 29 checks each, with each bank
taken from its own grade's report (``levels``), and failed one:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL snoop_filter_w256 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The command stops its frozen check whenever the start DEF equals the final DEF byte for byte (a copy of the start
at another path gives the same error), and the derivative top is exactly that. The check therefore cannot judge
the case it is there for. The row ``snoop_filter_w256*:frozen`` in ``tb/pending`` keeps it open, with its reason
starting 'tool:', and two own checks stand in: the assembly stage stops unless the derivative top's DEF equals the
base top's byte for byte, and ``make release-2.0-identity`` holds the base top's DEF, netlist and GDS to release
2.0's hashes (seen failing on a changed file). With the row the two runs end SIGNOFF OPEN, not PASS.

Measured
--------

Slack figures are sign-off's, at SS for setup and FF for hold; flat ones from ``make flat-800``, ``flat-900``,
``w256-flat-800`` and ``w256-flat-900``. Power and drop are at the typical corner on the testbench's workload at the
grade's period.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 2.0, 800 MHz
     - Release 2.0, 900 MHz
     - Derivative, 800 MHz
     - Derivative, 900 MHz
   * - SRAMs in the block
     - 24
     - 24
     - 8
     - 8
   * - Bank setup, ``func``
     - +80.5 ps
     - +66.5 ps
     - +79.9 ps
     - +65.9 ps
   * - Bank worst setup path
     - ``rsp_data[29]`` register to port
     - the same
     - ``rsp_data[14]`` register to port
     - the same
   * - Bank hold, ``func``
     - +6.2 ps (``req_data[5]`` to ``u_queue.g_entry[3].entry_q[5]``)
     - +6.2 ps
     - +6.7 ps (``u_pipe.u_response[11]`` to ``u_rsp_queue.g_entry[2].entry_q[12]``, SI)
     - +6.7 ps
   * - Top setup, ``func`` and ``shift``
     - +127.8 ps, +313.3 ps
     - +93.3 ps, +174.3 ps
     - +127.8 ps, +313.3 ps
     - +93.3 ps, +174.3 ps
   * - Top hold, ``func``
     - +5.2 ps (``req1_flit[16]``)
     - +5.2 ps
     - +6.3 ps (``req1_flit[16]``)
     - +6.3 ps
   * - Flat setup at SS, ``func`` and ``shift``
     - +69.6 ps, +310.0 ps
     - +35.1 ps, +171.0 ps
     - +73.0 ps, +310.0 ps
     - +38.5 ps, +171.0 ps
   * - Flat hold at FF, ``func``
     - +5.9 ps
     - +5.9 ps
     - +6.6 ps
     - +6.6 ps
   * - Smallest flat hold delay, bank output to top, FF
     - 50.0 ps
     - 50.0 ps
     - 54.2 ps
     - 54.2 ps
   * - Routed cells, bank / top
     - 18,512 / 35,275
     - the same
     - 18,199 / 35,275
     - the same
   * - LVT cells and SLVT share, bank / top
     - 495 and 1.0% (191) / 2,680 and 6.9%
     - the same
     - 494 and 0.7% (125) / 2,680 and 6.9%
     - the same
   * - Hold cells, bank / top
     - 530 / 1,923
     - the same
     - 554 / 1,923
     - the same
   * - Utilization at the floorplan and placed, bank
     - 56.21%, 61.19%
     - the same
     - 55.86%, 60.70%
     - the same
   * - Bank power, macros, leakage
     - 18.33, 16.43, 0.397 mW
     - 20.56, 18.43, 0.397 mW
     - 13.66, 11.90, 0.136 mW
     - 15.34, 13.37, 0.136 mW
   * - Block power
     - 152.96 mW
     - 171.60 mW
     - 115.60 mW
     - 129.87 mW
   * - Drop, bank alone, VDD / VSS
     - 0.350% / 0.403%
     - 0.393% / 0.452%
     - 0.421% / 0.434%
     - 0.473% / 0.487%
   * - Drop, top alone, VDD / VSS
     - 0.300% / 0.348%
     - 0.337% / 0.391%
     - 0.297% / 0.335%
     - 0.334% / 0.376%
   * - Combined drop, VDD / VSS
     - 1.107% (``u_bank7``) / 0.669%
     - 1.242% (``u_bank7``) / 0.750%
     - 0.960% (``u_bank7``) / 0.633%
     - 1.079% (``u_bank7``) / 0.711%
   * - Top's own cells in the combined run, VDD / VSS
     - 0.783% / 1.005%
     - 0.880% / 1.131%
     - 0.777% / 1.005%
     - 0.874% / 1.131%
   * - Bank register skew at SS / FF, alone
     - 23.4 / 19.8 ps
     - the same
     - 14.9 / 15.9 ps
     - the same
   * - Bank mean register arrival, timing view, SS / FF
     - 184.66 / 117.20 ps
     - the same
     - 183.22 / 116.59 ps
     - the same
   * - Mean arrival of all registers, flat, SS / FF
     - 368.0 / 248.7 ps
     - the same
     - 366.5 / 248.0 ps
     - the same
   * - Spine's and foot's mean less the banks', SS / FF
     - 5.5 and 3.3 / 7.9 and 4.7 ps
     - the same
     - 7.0 and 5.0 / 7.2 and 3.9 ps
     - the same
   * - Bank pins' spread at SS, trunk input slew
     - 0.9 ps, 61.7 ps
     - the same
     - 0.9 ps, 61.7 ps
     - the same
   * - Latency, throughput
     - 8 cycles, 3.079 lookups a cycle
     - the same
     - 8 cycles, 3.079
     - the same
   * - Spare cells, bank / top
     - 264 in 12 clusters / 322
     - the same
     - 220 in 10 clusters / 322
     - the same
   * - Bank global route, first pass
     - 3,420 tracks over on 2,378 edges, none at the end
     - the same
     - 57 tracks over on 42 edges, none at the end
     - the same
   * - Bank M4 / M5 wire within 10 um of the SRAM pin edges
     - 2,625 / 4,817 um (tag edge), 3,526 / 7,120 um (presence edge)
     - the same
     - 5,239 / 7,619 um
     - the same
   * - Bank M4 / M5 wire, whole bank
     - 26,118 / 31,045 um
     - the same
     - 27,452 / 22,434 um
     - the same

The wire beside the edges comes from ``scripts/wire_by_window`` on the final DEFs (windows 10 um wide along each
pin edge, y = 0 to 84 um). The derivative's edge carries both the tags' and the presence's escapes, so its window
holds about as much M4 and M5 as the base bank's two windows together, and over the whole bank M5 falls by a quarter
because no wire crosses a channel.

Worse figures, with their causes:

* Bank drop, 0.350% to 0.421% VDD at 800 MHz and 0.452% to 0.487% VSS at 900 MHz, against a share of 0.6%: the
  worst node is the macro's own terminal at its centre, and the two M5 straps nearest it carry most of the
  macro's current (design review DW-11). The block's combined drop falls (1.242% to 1.079% at 900 MHz), because
  each bank draws 4.7 mW less at 800 MHz and 5.2 mW less at 900 MHz.
* Bank hold cells, 530 to 554: the repair at the clock tree added them on the derivative's own minimum paths,
  with the same minimum budgets. Which paths take the extra 24 was not traced.
* Bank sign-off setup at 800 MHz, +80.5 to +79.9 ps, on a response output, as in release 2.0: the flow closes at
  1.111 ns, and the slower clock cells took the flow's own setup at 1.111 ns from +58.9 to +45.5 ps.
* Spare cells, 264 to 220 a bank: the derivative has no compare channel, so the spare stage places no pipeline
  cluster there (design review DW-7).
* Bank M4 wire, +1,334 um: the 512 data pins escape on M4 from one edge.
* Top sign-off hold at FF, +5.2 to +6.3 ps, on the same input (``req1_flit[16]`` into its ingress register). This
  is better, not worse, and is listed because the path is the block's thinnest. The top's cells and wires are
  unchanged, so the change comes from the derivative bank's views, through which sign-off times the top; which
  figure of the views moves it was not traced.
* Bank power falls from 18.33 to 13.66 mW at 800 MHz because sign-off adds the specification's 9.5 mW for the one
  macro to the macro's own Liberty power, which the kit gives alike for each macro, so one macro carries one share
  where three carried three. The leakage falls the same way. Both are estimates on the typical-only views.

Clock figures of release 2.0, traced
------------------------------------

Three figures of release 2.0 were traced on rebuilds of their commits (bank R8 from ``a080003``, bank R10 and top
R18 from ``41940d1``, bank R11 and top R19 from this build), each checked against its record by hash or figure.

**Trunk input slew, 55.9 ps in R18 and 61.7 ps in R19.** The three trunk nets ``clknet_root``,
``clknet_trunk_middle`` and ``clknet_trunk_centre`` carry 1.42, 1.89 and 1.94 fF more in R19 with the same lengths,
layers, drivers, pin loads and constraints, and the slew at their far ends rises by 5.0, 5.8 and 8.1 ps. The router
put their M7 runs on other tracks: in R19 the middle net, the centre net and the foot's return run side by side
for about 104 um, 0.19 and 0.26 um apart (52 um in R18), and signal nets hold the M7 tracks 0.128 um from the trunk,
the closest the trunk's rule allows (``net88964`` adds 2.63 fF to the centre net). The bank's view plays no part:

.. code-block:: text

   R18 top, R10 or R11 bank view          trunk input slew 55.93 ps
   R19 top, R11 or R10 bank view                           61.72 ps
   R19 top with R18's parasitics of the three nets         55.93 ps
   R18 top with R19's parasitics of the three nets         61.72 ps

On the 64 nm M7 pitch, twice and three times the spacing both leave the next track 0.128 um away open, so the
earlier trial at three times the spacing could not move a neighbour. The cause lies in the top's layout, which
this release does not change, so the miss stays in ``tb/pending`` (row ``clock-skew``).

**Bank mean register arrival, 179.0 ps in release 1.3 (R8) and 184.7 ps in release 2.0.** The rise, +7.6 ps to
R10 (186.6 ps) and -1.9 ps from the sizing step of R11, lies below the hubs: the builder's leaf buffers +5.0 ps and
the gate copies +2.3 ps, with the root, east trunk and hubs within 0.2 ps and the same 3,752 registers. On the
900 MHz netlist the builder left 10 branches in the west part instead of 6, so the channel was split into two hubs,
and its southern half, ``clkbuf_west_a``, stood alone as the latest hub at 204.4 ps (blended), where R8's single
west hub averaged late and early leaves at 191.3 ps. The balance step aims every hub at the latest, so the other
hubs were slowed with smaller leaves (BUFx4 to BUFx8 against BUFx8 to BUFx16f). Why the builder made 10 west
branches on the new netlist was not traced.

**Hub output slews.** ``make sf_bank-hub-slews`` and ``sf_bank_w256-hub-slews`` give every hub's slew on the final
layouts, against the 60 ps that the builder keeps (Mayville-SF plan, Clock distribution, Register groups; the
Bank subsection sets no figure of its own):

.. list-table:: Hub output slew (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Hub
     - Release 2.0, SS
     - Release 2.0, FF
     - Derivative, SS
     - Derivative, FF
   * - Weakest hub output
     - 58.1 (``east_a_b``, BUFx4)
     - 32.0
     - 34.9 (``north_b``, BUFx8 RVT)
     - 19.1
   * - Other hubs
     - 33.8 to 51.8
     - 19.4 to 28.5
     - 15.5 to 34.5
     - 10.1 to 19.2
   * - At the hubs' loads, worst
     - 67.3 (``west_a``, 88 um net)
     - 57.9
     - 35.5
     - 20.4
   * - At the hubs' inputs from the root
     - 79.3 to 86.7
     - 76.5 to 84.6
     - 65.8 to 69.9
     - 62.3 to 66.7

Every hub output meets 60 ps at both corners in both banks. Two figures around the hubs are over it, set by wire
rather than by a hub's drive: the base bank's ``clkbuf_west_a`` net down the channel delivers up to 67.3 ps to its
loads, and the root's net delivers 66 to 87 ps to the hubs' inputs at SS in both banks (97 to 106 ps in R10, before
the sizing step). The corners' timing includes both.

Not run or not checked
----------------------

* The congestion percentages and the unit centroids were read on the first build (W1), whose placement the clock
  fix did not change.
* Which paths take the derivative's 24 extra hold cells, and why the builder made 10 west branches in R10.
* A reroute of the top's trunk with wider spacing or fixed tracks: the top is not rebuilt in this release.
