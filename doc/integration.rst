==============================
Mayville-SF integration notes
==============================

Mayville-SF is the snoop filter of one home node. It is delivered as one hard block, ``snoop_filter``, 206.334 x 456.030 um in ASAP7. The block holds the spine logic in a foot band at its south edge and eight copies of the hardened bank ``sf_bank``, each with three SRAM macros. It runs on ``clk`` at 800 MHz, or at 900 MHz in its speed grade, and at 100 MHz on ``ring_clk``. The ports, flit formats, ordering and reset rules are specified in Mayville-SF interface, and the design in Mayville-SF plan.

This is release 2.4. It holds the base product and a derivative with one SRAM per bank under the same top (see Derivative W256). Release 2.4 is release 2.3 with the port buffers under the south ports spread over the rows of the port strip in the top's ECO stage, so that the top's own cells keep their share of the drop at 900 MHz (Power). Release 2.3 changed the banks' back-invalidation path and the foot's order against responses, so that a bank whose writes each victimize a way serves one write every two cycles, and rebuilt the top's clock trunk. Everything else of the function is release 1.3's, with CONTROL bit 2 (INGRESS_HOLD) and revision 0x01. The layouts are closed at 900 MHz and each is signed off twice, at 800 MHz against the specification's targets and at 900 MHz against the grade's, which keeps every other target. The two grades differ only in the ``clk`` period and the budgets that follow from it, so the chip picks the grade by the constraints it times the block with. The base product's layouts are those of bank R14, top R23 and flat 12 in the run table, the derivative's those of bank W6, top W5 and flat W4. The release run, ``make signoff`` on a clean clone of the release commit ``4979eff``, rebuilt the banks byte for byte equal to release 2.3's and the tops equal to the working build's, and signed them off in release mode, one of the eight runs started by hand beside the others (run record Release 2.4). Every measured figure below names its run. The SRAM views exist for the typical corner only, so every timing, drop and power figure that passes through an SRAM is an estimate.

Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Block outline
     - 206.334 x 456.030 um, 94,094.5 um²
   * - Bank outline
     - 87.534 x 99.630 um, 8,721.0 um², eight instances inside the block
   * - Foot band
     - 45.36 um tall across the full width, with the spine logic and every port register
   * - Spine
     - 31.27 um wide, between the bank columns from the foot to the north edge
   * - Bank rows
     - four, 103.68 um apart, with channels of 4.05 um

The banks stand in two columns, flush with the west and east edges. Bank 2r sits in the west column in R0 and bank 2r+1 in the east column mirrored (MY), in row r counted from the foot, so that every bank faces the spine with its pins.

========  ================  ===========
Instance  Origin (um)       Orientation
========  ================  ===========
u_bank0   (0, 45.36)        R0
u_bank1   (118.80, 45.36)   MY
u_bank2   (0, 149.04)       R0
u_bank3   (118.80, 149.04)  MY
u_bank4   (0, 252.72)       R0
u_bank5   (118.80, 252.72)  MY
u_bank6   (0, 356.40)       R0
u_bank7   (118.80, 356.40)  MY
========  ================  ===========

The block is placed in R0 only, with its south edge towards the home-node pipeline. It was built, abstracted and signed off in that orientation, and its abstract declares no symmetry, so any other orientation needs a new abstract and a new sign-off run. The top places its own banks on a grid of 0.432 um in x and 2.16 um in y, which keeps their pins on the M3 and M5 tracks. We expect the block's origin to need the same grid at the chip, but this has not been checked there.

The block has 501 signal pins. The 481 pins of the request, response, back-invalidation, reset, scan and ``clk`` ports sit on the south edge between x = 55.15 and 151.25 um, centred under the spine, 264 on M3 and 217 on M5. The 20 ring pins, ``ring_clk`` among them, sit on the north edge between x = 98.06 and 110.18 um, 13 on M3 and 7 on M5. The order of the pins along each edge is the pin placer's, and the abstract gives every position.

The block routes its signals on M1 to M7 and its supply on M1, M2, M5, M8 and M9. The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole outline, and reaches 0.023 um past the south and north edges. No metal layer is left for chip routing over the block, so chip wires must go around it, and the supply is reached only at the M9 feed points (see Power). The abstract gives no halo.

Ports and budgets
=================

The budgets are the delays outside the block, counted from the mean arrival of the port's clock at the block's registers. They are timed at SS (0.63 V, 100 C) with 5% derates, 40 ps setup and 10 ps hold uncertainty. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are 0 in both modes. At 900 MHz the ports on ``clk`` keep their shares of the period, 35.2% in, 40% out and 50% on the back-invalidation port, rounded up to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 14 14 12

   * - Interface
     - Ports
     - Clock
     - ``func`` at 800 MHz, in / out (ns)
     - ``func`` at 900 MHz, in / out (ns)
     - ``shift``, in / out (ns)
   * - Request
     - ``req<i>_valid``, ``req<i>_flit`` in, ``req<i>_ready`` out
     - ``clk``
     - 0.44 / 0.50
     - 0.3911 / 0.4444
     - 5.0 / 5.0
   * - Response
     - ``rsp<i>_ready`` in, ``rsp<i>_valid``, ``rsp<i>_flit`` out
     - ``clk``
     - 0.44 / 0.50
     - 0.3911 / 0.4444
     - 5.0 / 5.0
   * - Back-invalidation
     - ``binv_ready`` in, ``binv_valid``, ``binv_flit`` out
     - ``clk``
     - 0.625 / 0.625
     - 0.5555 / 0.5555
     - 5.0 / 5.0
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[4:0]`` in, ``scan_out[4:0]`` out
     - ``clk``
     - 0.44 / 0.50
     - 0.3911 / 0.4444
     - 5.0 / 5.0 (``rst_n`` held high)
   * - Scan chain 5
     - ``scan_in[5]`` in, ``scan_out[5]`` out
     - ``ring_clk``
     - 3.52 / 4.0
     - 3.52 / 4.0
     - 5.0 / 5.0
   * - Ring
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]`` in, ``ring_out_valid``, ``ring_out_data[7:0]`` out
     - ``ring_clk``
     - 5.0 / 5.0
     - 5.0 / 5.0
     - 5.0 / 5.0

Each figure is the maximum of a window whose minimum is 0, as the top's sign-off configurations hold it. Scan chain 5 shifts on ``ring_clk``, so its two ports take the core ports' shares of that clock's 10 ns. With the 1.25 ns period the budgets leave 770 ps inside for the inputs on ``clk``, 710 ps for the outputs and 585 ps for the back-invalidation port, whose signals are registered at the pins (Mayville-SF plan, Timing budgets). At 900 MHz they leave 679.9, 626.6 and 515.5 ps.
``req<i>_ready`` is combinational from ``rst_n``, a port-to-port path with 1250 - 440 - 500 - 40 = 270 ps inside at 800 MHz and 1111 - 391.1 - 444.4 - 40 = 235.5 ps at 900 MHz. The chip must time this path from its ``rst_n`` driver to the home node's ready inputs. Its worst slack flat at SS is +2.5 ps at 900 MHz and +37.0 ps at 800 MHz (release 2.3; +3.0 and +37.5 ps in the derivative). Because its input and output count from the same reference, its own hold check needs about 40 ps of delay at FF, and the path carries delay cells for that, two of them, 64 ps at SS, on the path to ``req3_ready``. The flat reference at the mean of all registers is a bank register behind a clock gate, whose early and late clock paths at SS differ by 61 ps without reconvergence credit on a port-to-port path. Every other port is registered inside the block. In ``shift`` the constraints hold ``rst_n`` high, so the chip must keep it high while the chains shift.

The hand-off constraints express the mean arrival as a reference pin on one register clocked at that mean (``u_req_xbar.gen_bank[2].data_q[13]`` for ``clk`` in release 2.3). That mean is the one of the spine's own 7,322 registers. At the chip the banks' 30,000 registers count too, and their mean arrival lies within 9 ps of it (``clk`` below). The block's flow repairs against that whole-block mean as well, and flat timing checks it.

Bank partition
==============

The bank has 174 signal pins on M4 along its east edge, the edge that faces the spine, and its supply pins are its M5 straps. Its abstract obstructs M1 to M5 over the whole outline, so M6 to M9 are free above it, and the top runs bank buses and its M8 and M9 mesh there. Every signal across the boundary is registered at both ends, so each crossing is one register-to-register wire. The budgets below hold in both orientations, because MY keeps the order of the pins along the edge and both orientations face the spine.

The budgets count from the mean clock arrival at the bank's registers, in ps, with the drivers and loads of the top's ports. They come from the bank's two sign-off configurations, ``sf_bank`` at 800 MHz and ``sf_bank_900``. The minimum delays are the same at both grades. The last two columns are the delays outside the bank that flat timing measured on the base product's layouts of release 2.3 at 900 MHz (bank R14, top R22, flat 11): the largest setup delay at SS and the smallest hold delay at either corner, over the four R0 and the four MY instances.

===============================  ===  ============  ===========  ===========  ==============  ============
Ports                            Dir  800 MHz       900 MHz      ``shift``    Setup, R0 / MY  Hold, R0 / MY
===============================  ===  ============  ===========  ===========  ==============  ============
``rst_n``                        in   30 to 875     30 to 750    30 to 5000   572.4 / 571.9   46.7 / 45.4
``req_valid``, ``req_data``      in   25 to 750     25 to 650    25 to 5000   545.5 / 510.9   56.9 / 51.5
``rsp_credit``, ``binv_credit``  in   30 to 675     30 to 575    30 to 5000   425.1 / 447.5   46.0 / 64.8
``req_credit``                   out  70 to 550     70 to 475    70 to 5000   342.9 / 386.2   113.4 / 108.9
``rsp_valid``, ``rsp_data``      out  15 to 1000    15 to 875    15 to 5000   748.5 / 775.6   36.7 / 56.2
``binv_valid``, ``binv_data``    out  5 to 875      5 to 775     5 to 5000    687.1 / 671.1   30.7 / 32.9
``clear_done``, ``events``       out  0 to 500      0 to 450     0 to 5000    370.8 / 342.1   30.4 / 31.2
``scan_en``                      in   held at 0     held at 0    0 to 5000
``scan_in``                      in   0 to 850      0 to 750     -15 to 5250  5095.5 / 388.6  10.3 / 83.1
``scan_out``                     out  0 to 850      0 to 750     55 to 5450   375.4 / 5360.6  115.5 / 114.8
===============================  ===  ============  ===========  ===========  ==============  ============

The scan figures are those of ``shift``. In ``func`` the chains are held by ``scan_en``. The large scan figures belong to ``u_bank0``, whose chains start at the top's scan inputs, and to ``u_bank7``, whose chains end at the top's scan outputs.

Each maximum at 800 MHz is the largest setup delay at SS of two earlier builds of the top plus 100 ps, rounded up to 25 ps, and each maximum at 900 MHz the same from the first build at 900 MHz, raised where needed so that no port has more time inside the bank than at 800 MHz (the responses). Each minimum is the smallest hold delay of the first build at 900 MHz less 25 ps, rounded down to 5 ps, and serves both grades, since hold does not depend on the period (Mayville-SF plan, Speed grade (release 2.0)). ``make check-grades`` holds the two configurations to these relations, which let one layout closed at 900 MHz pass at 800 MHz.

The top's flow holds its side of every crossing to these budgets: from the clock tree on it times each bank through budget views, whose port arcs take exactly the bank's share of each window (Mayville-SF plan, Both sides of a crossing). ``make flat-timing`` followed by ``make bank-budgets`` checks every bank pin after each build. A bank placed in another parent, or elsewhere in this one, keeps these budgets only when the same check passes there at SS and FF, in each orientation used.

Alone, the bank's clock reaches its 3,751 registers, its 24 spare flops among them, at 177.6, 185.9 and 197.0 ps (minimum, mean, maximum) with 19.4 ps of skew at SS, and at 110.8, 118.0 and 123.0 ps with 12.2 ps at FF (release 2.3). Its tree keeps the builder's leaves under a root at the pin, an east trunk and hubs at the compare channel's mouth, and every cell from the hubs down is sized for the registers under it to land near the bank's mean (Mayville-SF plan, Clock distribution, Bank). A parent feeds each M5 strap where its own M8 straps cross it. The bank's drop run assumes a crossing every 10 um per rail (VDD at y = 2.8 um plus multiples of 10 um, VSS at 7.8 um), so a parent must cross the straps at least that densely. The top does so every 5.2 um.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1.25 ns (800 MHz) or 1.111 ns (900 MHz grade)
     - 10 ns
     - Banks, foot, core side of the five ring nodes, event counters
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring side of the five ring nodes, scan chain 5

The two clocks are asynchronous. ``ring_clk`` runs at 10 ns and must never be slower than 32 ``clk`` periods, because the core side's wait after a core reset must outlast the ring side's sampling of a result. No clock is divided or generated inside the block. The only crossings are in the five ring nodes. Each carries a four-phase request and acknowledge through two-flop synchronizers, with the command and result held stable while their level is high. Every path between the clocks is bounded to one ``clk`` period (1.25 or 1.111 ns) with clock latency ignored, and hold between them is cut. The block was signed off with 40 ps setup and 10 ps hold uncertainty on both clocks, and the chip's clock jitter must fit inside these.

The Liberty views carry the insertion delay from each clock pin as minimum and maximum clock-tree paths, and the chip's tree balances ``clk`` against them. Inside the block ``clk`` drives one buffer at the pin and a trunk up the spine with a tap for each bank pair, and the top's registers are delayed to land with the banks' (Mayville-SF plan, Clock distribution). The figures below are from ``make clock-skew`` on the base product's layouts of release 2.3, in ps. The clock tree does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock and registers
     - SS min / mean / max, skew
     - FF min / mean / max, skew
   * - ``clk``, the top's own 7,322 registers
     - 351.6 / 366.6 / 377.7, 26.1
     - 228.9 / 241.4 / 247.5, 18.5
   * - ``clk``, the 3,751 registers of each bank, flat
     - mean 358.0 to 360.1, 19.4
     - mean 244.5 to 246.1, 12.2
   * - ``clk``, mean over all 37,330 registers, flat
     - 360.7
     - 244.6
   * - ``clk``, minimum / maximum clock-tree path in the Liberty view, at 10 ps input slew
     - 331.7 / 407.9
     - 221.4 / 284.2
   * - ``ring_clk``, 799 registers
     - 301.0 / 308.2 / 327.8, 26.9
     - 194.5 / 202.9 / 218.2, 23.8

The banks' registers are clocked 6.5 to 8.6 ps before the top's own at SS and 3.1 to 4.7 ps after them at FF, so the flat mean, from which the port budgets count in a chip-level run, lies 6.0 ps before the top's own mean at SS and 3.2 ps after it at FF.

Both resets are active low and synchronous to their own clock. The block has no reset synchronizer, so the chip must assert and release ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``, within the port budgets above. A reset may last any number of cycles from one. At power-up the chip asserts both resets while both clocks run, and may then release them in either order. After that each domain may be reset alone, and a reset of one domain never changes a register of the other. A four-state simulation of the chip also needs the ring reset to act no later than 56 ``clk`` cycles after ``rst_n`` is first sampled high (Mayville-SF interface, Power-up).

No port accepts a transfer while the logic behind it is in reset. The first reset edge is the first edge of the port's clock at which its reset is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During reset
     - After reset
   * - ``req<i>_ready``
     - Low in every cycle in which ``rst_n`` is low, combinationally
     - Low while the banks clear their SRAMs, then high if the skid buffer has room, from the edge given in Mayville-SF interface (Core reset alone)
   * - ``req<i>_valid``
     - No transfer takes place
     - A request in the first cycle in which ``req<i>_ready`` is high is accepted and answered normally
   * - ``rsp<i>_valid``, ``binv_valid``
     - A message valid at the first reset edge is transferred there if its ready is high. From that edge on both are low.
     - Low until the request ports reopen. Requests accepted before the reset and not yet answered are dropped without a response, and back-invalidations not yet transferred are dropped.
   * - ``rsp<i>_ready``, ``binv_ready``
     - Ignored, as no valid is high
     - May change at any time
   * - ``ring_in_valid``
     - Ignored at every ``ring_clk`` edge at which ``ring_rst_n`` is low
     - A command that starts in the first cycle after ``ring_rst_n`` rises is performed and answered normally
   * - ``ring_out_valid``
     - Low from the first reset edge of ``ring_rst_n``
     - Low until the ring sends a new frame

The ring keeps running through a core reset. A ring access that meets the core reset is answered with status 1 (aborted by a core reset), and the core side performs no access before the 66th ``clk`` edge after ``rst_n`` is first sampled high. A ring reset alone leaves requests, responses, back-invalidations and the registers untouched (Mayville-SF interface, Reset).

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its grid has M1 and M2 rails, M5 straps every 4.32 um in the spine and the foot, and a mesh over the whole die of 1.6 um straps on M8 (horizontal, each rail every 5.2 um) and M9 (vertical, each rail every 10 um). M8 is twice as dense as the plan's 10 um, because a via stack from M5 to M8 may have only eight rows of cuts and the banks need the extra stacks (run record First whole sign-off runs).

The chip feeds the block only at its M9 feed points, the supply pins of the abstract. Each M9 strap is met every 40 um, VDD at y = 20 um plus multiples of 40 um and VSS halfway between, at y = 40 um plus multiples of 40 um. The VDD straps lie at x = 6.2 um plus multiples of 10 um and the VSS straps at x = 1.2 um plus multiples of 10 um. That gives 220 VDD and 231 VSS points, each a 1.6 x 1.6 um square. Both the flow's drop analysis and the sign-off feed the block at exactly these points with an ideal supply. A chip grid that meets the straps less often must be agreed first.

The specification allows 2% static drop per rail. Mayville-SF plan (Power) splits it between the two levels of the block, 0.6% for each bank and 1.4% for the top level, because the drops of the two levels add. Both shares are taken from the M9 feed points down, so the plan leaves no share of the 2% to the chip's grid above M9. The sign-off judges the drop at the typical corner, where the shares are 4.2 mV and 9.8 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Drop per rail, VDD / VSS
     - 800 MHz
     - 900 MHz
     - Run
   * - Bank alone, against 0.6%
     - 0.450% / 0.430%
     - 0.506% / 0.484%
     - release 2.3
   * - Top alone, against 1.4%
     - 0.306% / 0.399%
     - 0.344% / 0.449%
     - release 2.3
   * - Combined at the worst bank, against 2%
     - 1.146% (``u_bank7``) / 0.716% (``u_bank1``)
     - 1.287% (``u_bank7``) / 0.805% (``u_bank1``)
     - release 2.3
   * - Top's own cells in the combined run, against 1.4%
     - 0.793% / 1.077%
     - 0.892% / 1.211%
     - release 2.4

The specification gives the SRAM power at full rate, one access per cycle, as 2.5 mW for each ``fakeram_256x64`` and 4.5 mW for each ``fakeram_256x128`` at 800 MHz, and the grade's limits scale them with the clock to 2.8125 and 5.0625 mW. The sign-off power run adds these figures to what the macros' Liberty gives. In the bank's run the three SRAMs come to 16.41 mW of the bank's 18.27 mW at 800 MHz and to 18.41 mW of 20.49 mW at 900 MHz (release 2.3). The block draws 152.86 mW at 800 MHz and 171.49 mW at 900 MHz in the top's runs, with each bank counted at its own run's power. Both runs use the testbench's ``workload`` run at the typical corner in ``func``, at the grade's period, so the figures are averages on that traffic and estimates.

Scan
====

Every flop is a scan flop, on one of six chains. Chains 0 to 3 run through the four chains of every bank in series, from ``u_bank0`` to ``u_bank7``. A chain never mixes clocks.

======  ===================================  ============  =====  =========  ==============
Chain   Ports                                Clock         Flops  Inverting  Shift at 10 ns
======  ===================================  ============  =====  =========  ==============
0 to 2  ``scan_in[2:0]``, ``scan_out[2:0]``  ``clk``       7,456  no         74.56 us
3       ``scan_in[3]``, ``scan_out[3]``      ``clk``       7,448  no         74.48 us
4       ``scan_in[4]``, ``scan_out[4]``      ``clk``       7,294  no         72.94 us
5       ``scan_in[5]``, ``scan_out[5]``      ``ring_clk``  785    yes        7.85 us
======  ===================================  ============  =====  =========  ==============

Chain 5 inverts, so the tester must expect the complement of each bit shifted in. Release 2.3's chains were stitched afresh on its new layouts, and chain 4 holds the ingress hold flop among its 7,294 flops. A test program of an earlier release does not fit them. ``scan_en`` selects shift in every flop and opens every clock gate. In ``shift`` it is 1, both clocks run at 10 ns, every port has 5 ns outside, and ``rst_n`` is held high. In ``func`` it must be held at 0, and there is no capture mode apart from ``func``. Loading one pattern takes 7,456 shift cycles, 74.56 us. The chain lengths and inversions are those of ``make check-scan``, which flushed every chain of the final netlists after exactly its length (release run). Flat setup in ``shift`` is +229.8 ps at SS with ``clk`` crossings bounded at 1.111 ns, and +368.8 ps with them at 1.25 ns (release 2.3).

Spare cells and revision
========================

Both levels carry spare cells for metal-only changes, placed by the spare stage from the control logic that they serve (Mayville-SF plan, Spare cells and revision). Each cluster stands in one row: flops at both ends, 19 gates (``INVx1`` 2, ``INVx2``, ``BUFx2``, ``NAND2x1`` 2, ``NOR2x1`` 2, ``AND2x2``, ``OR2x2``, ``NAND3x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``AOI22x1``, ``XOR2x1`` 2, ``XNOR2x1`` 2) and its own ``TIELOx1`` in the middle, all RVT. Every input, and each flop's D, SI and SE, is on the cluster's tie net ``spareN_low``. Outputs are open. Each spare flop is clocked from the nearest ungated leaf of its clock. Cells are named ``spareN_KIND_M`` and ``spareN_flopM`` and are FIXED. None carries a function. The bank has 12 clusters of 264 cells, and the top 14 clusters of 322 cells and the 16 tie cells of the revision field, every served register within 22.8 um (bank) and 38.6 um (top) of a spare gate (release 2.3). The list of each level's spares, with cell, place and orientation, is ``LEVEL.spares`` among the hand-off views, and ``make check-spares`` holds the final layouts to it.

The bank's clusters, at the same place in all eight banks (bank coordinates, before the instance's orientation):

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Cluster
     - Serves
     - Row start (um)
     - Flops
   * - ``spare0``
     - pipeline
     - 21.98, 42.93
     - 2 on ``clk``
   * - ``spare1``
     - pipeline
     - 21.98, 66.96
     - 2 on ``clk``
   * - ``spare2``
     - pipeline
     - 72.25, 64.53
     - 2 on ``clk``
   * - ``spare3``
     - prefix
     - 63.99, 72.36
     - 2 on ``clk``
   * - ``spare4``
     - prefix
     - 36.07, 92.34
     - 2 on ``clk``
   * - ``spare5``
     - walker
     - 20.74, 55.62
     - 2 on ``clk``
   * - ``spare6``
     - queues
     - 20.90, 70.47
     - 2 on ``clk``
   * - ``spare7``
     - queues
     - 61.88, 68.58
     - 2 on ``clk``
   * - ``spare8``
     - reach, prefix
     - 76.73, 17.01
     - 2 on ``clk``
   * - ``spare9``
     - reach, prefix
     - 60.10, 36.45
     - 2 on ``clk``
   * - ``spare10``
     - reach, prefix
     - 76.73, 93.96
     - 2 on ``clk``
   * - ``spare11``
     - reach, pipeline
     - 21.98, 19.17
     - 2 on ``clk``

The top's clusters (top coordinates):

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Cluster
     - Serves
     - Row start (um)
     - Flops
   * - ``spare0``
     - node0
     - 161.14, 36.18
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare1``
     - node1
     - 101.41, 141.75
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare2``
     - node2
     - 103.14, 193.59
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare3``
     - node3
     - 103.14, 269.19
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare4``
     - node4
     - 103.14, 317.25
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare5``
     - requests
     - 109.13, 42.93
     - 2 on ``clk``
   * - ``spare6``
     - requests
     - 155.30, 36.99
     - 2 on ``clk``
   * - ``spare7``
     - responses
     - 18.52, 22.95
     - 2 on ``clk``
   * - ``spare8``
     - responses
     - 35.26, 14.31
     - 2 on ``clk``
   * - ``spare9``
     - binv
     - 52.33, 20.52
     - 2 on ``clk``
   * - ``spare10``
     - ingress
     - 148.77, 28.62
     - 2 on ``clk``
   * - ``spare11``
     - control
     - 97.42, 27.54
     - 2 on ``clk``
   * - ``spare12``
     - reach, node1
     - 101.25, 95.58
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare13``
     - reach, node4
     - 103.14, 356.67
     - 2 on ``clk``, 2 on ``ring_clk``

A metal-only change cuts the inputs it needs off the tie net, joins them and the output to the function's nets, and reroutes only those nets. A spare flop that is used must also join a scan chain: its SE goes to the nearest ``scan_en`` branch, and it is put between two neighbouring flops of one chain, which then grows by one and inverts once more. The test program must be given the new length and inversion. Spare flops off the chains capture 0 in both modes and are ignored by test.

The revision field is bits 7 to 0 of the ID register (Mayville-SF interface, Registers), 0x00 in release 1.2 and 0x01 in releases 1.3 and 2.0, where the RTL sets it. Each bit is driven by its own tie cell, such as ``u_cfg_regs.u_revision.gen_bit[3].u_bit._1_`` for bit 3, and a tie cell of the other value stands beside it (``revision3_high``). A revision moves the bit's net from one to the other. A metal-only change of the bank is a change of the top's GDS too, so the top's revision counts both levels.

Ingress hold
============

CONTROL bit 2, INGRESS_HOLD, lets the ring master close the four request ports without a reset so that the home node can drain the block before its clock is gated or its configuration changes. Mayville-SF interface (Ingress hold) says when the block is drained and how a walk behaves while ``clk`` is stopped. While it is set every ``req<i>_ready`` is low, accepted requests are answered and the rest of the block runs on. The ports are closed before the reply of the setting write leaves ``ring_out``. A core reset clears the bit, and a ring reset leaves it. The ID register reads 0x5346_0101.

Release 1.3 made the change in metal only, with spare cells on release 1.2's base layers. Release 2.0 carries it in the RTL and in its new base layers at both grades, with the same function and ID, so software that knows release 1.3 needs no change.

Neighbours
==========

The outcomes in Mayville-SF interface hold only when the neighbours meet the duties below. Together with the filter they keep every cached copy covered, in the sense given there under Back-invalidations. The design review's findings R2-3, M-1 and M-2 show what fails without them.

The home node:

* sends all requests for one line on one port, or waits for the response of the earlier request before it sends the next request for that line on another port. Order is kept only within a port, so a READ on one port can pass an EVICT of the same line on another (R2-3).
* finishes its transactions on one line (snoops and grant) in the order in which their responses were transferred.
* never makes ``rsp<i>_ready`` wait for a transfer on ``binv`` or on another response port, or for a snoop that waits for a back-invalidation (M-2).
* keeps transaction IDs unique among its outstanding requests.

The snoop generator orders each back-invalidation against the home node's transactions on the same line by the order of their transfers at the filter's ports (M-1):

* A transaction whose response was transferred before the back-invalidation finishes its snoops and grant before the back-invalidation's invalidations are sent. Otherwise an invalidation can reach a cluster before the grant, which then leaves an untracked copy.
* A transaction whose response is transferred after the back-invalidation completes only after those invalidations.
* The invalidations never wait for a transaction whose response has not yet been transferred, which would deadlock with the rule above.
* ``binv_ready`` never waits for a response or request transfer (M-2).

The ring master:

* sends one command at a time, and the next only after the reply to the previous one has left ``ring_out``.
* sends a command's six bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.

Derivative W256
===============

Release 2.1 added a second product of the same block, the derivative W256, in which each bank holds its row in one ``fakeram7_256x256`` instead of two ``fakeram_256x64`` and one ``fakeram_256x128``. The block then has 8 SRAMs to test and repair instead of 24. Function, ports, ID (0x5346_0101), pipeline, latency and throughput are the base product's, and software cannot tell the two apart. The chip takes one product or the other. A mix of the two banks under one top is not built or signed off.

The derivative top is the base top's layout itself: the same netlist, DEF, routes, parasitics, constraints and spare cells, with the derivative bank in the eight places. Its abstract, outline, pins, supply feed points, port budgets of both grades, clocks and constraints are the base product's, so a chip floorplan, grid and timing set-up made for the base product serve the derivative unchanged. The derivative bank keeps the base bank's abstract (outline, pins with their layers and order, supply straps, obstruction, four chains of 932 flops, port budgets of both grades), and its clock pin's load and mean register arrival lie within 0.11 fF and 3.5 ps of the base bank's (release 2.3). ``make w256-checks`` compares the two.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base (``snoop_filter``)
     - Derivative (``snoop_filter_w256``)
   * - Hand-off folder
     - ``build/handoff/snoop_filter``, ``build/handoff/sf_bank``
     - ``build/handoff/snoop_filter_w256``, ``build/handoff/sf_bank_w256``
   * - Built by
     - ``make views``
     - ``make w256-views``
   * - Sign-off configurations
     - ``snoop_filter``, ``snoop_filter_900``
     - ``snoop_filter_w256``, ``snoop_filter_w256_900``
   * - SRAMs
     - 24: 16 ``fakeram_256x64``, 8 ``fakeram_256x128``
     - 8 ``fakeram7_256x256``
   * - Block power at 800 / 900 MHz
     - 152.86 / 171.49 mW
     - 113.36 / 127.34 mW
   * - Bank power at 800 / 900 MHz
     - 18.27 / 20.49 mW
     - 13.33 / 14.98 mW
   * - Bank drop, VDD / VSS, at 800 / 900 MHz
     - 0.450% / 0.430%, 0.506% / 0.484%
     - 0.420% / 0.433%, 0.471% / 0.486%
   * - Combined drop at the worst bank, VDD, at 800 / 900 MHz
     - 1.146%, 1.287%
     - 0.941%, 1.057%
   * - Clock pin load at SS, bank's mean register arrival at SS / FF
     - 2.626 fF, 181.6 / 117.6 ps
     - 2.518 fF, 185.1 / 114.2 ps
   * - Spare cells per bank
     - 264 in 12 clusters
     - 220 in 10 clusters

The views keep the module names ``snoop_filter`` and ``sf_bank``, so the files in the two folders have the same names. Of the top's files, the netlist, SPEF, SDC and spare list are the base top's byte for byte. The GDS differs in the banks' layouts and the Liberty views in their timing through the banks. Of the bank's files all differ but the LEF's pins and straps. The bank's port arcs are not part of the abstract: some derivative outputs come earlier at FF than the base bank's (``events[4]`` by up to 131 ps at a few fF in the timing views of release 2.1), within the bank's minimum output budgets, and flat timing of the derivative passes every budget in both placements at both grades. A chip run that times the block through its Liberty view must take the derivative's own view.

The sign-off power of a bank adds the specification's 9.5 mW for its SRAM row to the Liberty power of each macro, which the kit states alike for every macro, so the derivative's bank counts one macro's share where the base bank counts three, and draws 4.9 mW less at 800 MHz. The bank's own drop is higher, because one macro draws its current through the two M5 straps nearest its centre, and it stays inside the bank's 0.6% share. The combined drop is lower, since the top's grid carries less current.

Hand-off views
==============

``make views`` builds both levels from a clean checkout and copies their views into ``build/handoff/snoop_filter`` and ``build/handoff/sf_bank``, and ``make w256-views`` those of the derivative into ``build/handoff/snoop_filter_w256`` and ``build/handoff/sf_bank_w256``, with the same file names. ``make signoff`` builds both, as steps of its own. The one layout of each level serves both grades, so every view but the constraints is the same for 800 and 900 MHz, and the constraints come once for each grade. LEVEL below stands for ``snoop_filter`` or ``sf_bank``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File in ``build/handoff/LEVEL``
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - Layout. The top's holds the banks' layouts. The SRAMs have no layout in the kit and stay as cells with their LEF pins, to be replaced at chip assembly.
   * - LEF abstract
     - ``LEVEL.lef``
     - Outline, signal pins, supply pins (M9 feed points at the top, M5 straps at the bank), obstructions
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - The level as one hard block at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with port timing and clock insertion delay
   * - Netlist
     - ``LEVEL.v``
     - Final netlist with the scan chains stitched. The top's instantiates ``sf_bank``, whose netlist is the bank's.
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the two files are equal.
   * - SDC
     - ``LEVEL_800.func.sdc``, ``LEVEL_800.shift.sdc``, ``LEVEL_900.func.sdc``, ``LEVEL_900.shift.sdc``
     - The constraints of each mode at each grade, as a session on the final layout reads and writes them, with the port budgets' reference pins resolved
   * - Spare cells
     - ``LEVEL.spares``
     - Every spare cell with its cell, place and orientation

Every view that contains the SRAMs rests on their typical-only Liberty, whose arcs carry a 10% derate at every corner in place of the standard cells' 5%. The Liberty views of both levels at SS and FF, the slack and hold figures, the budgets derived from flat timing, the drop and the power are therefore estimates, and a chip run on these views inherits that.

Weak points
===========

These stand in release 2.4 (the base layouts are those of bank R14, top R23 and flat 12, the derivative those of bank W6, top W5 and flat W4).

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Weak point
     - Figure
     - Run
   * - Every timing, drop and power figure through an SRAM rests on its typical-only view and is an estimate.
     - 10% derate on the SRAM arcs
     - all
   * - Throughput meets the specification's 2.5 lookups per cycle only under our reading of address-uniform traffic: bank, set and low tag uniform, the high tag from a pool of 63 values, one fewer than the prefix table, and no walk after warm-up. With more high tags than the table, allocations walk and the target is missed.
     - 3.107 lookups per cycle with 63 high tags, 0.055 with 95
     - release 2.3, bench ``test=workload``
   * - Writes that each victimize a way run at one every two cycles only when a set does not recur while its back-invalidation waits for the port; at uniform sets such a request waits, with the requests behind it (Mayville-SF interface, Back-invalidations).
     - 0.500 writes per cycle with sets spaced by eight requests, 0.440 to 0.500 at uniform sets
     - release 2.3, ``make check-rate``
   * - Flat setup at 900 MHz on the port-to-port path ``rst_n`` to ``req2_ready``, with 235.5 ps inside the block
     - +22.5 ps (+23.1 ps in the derivative; +57.0 ps at 800 MHz)
     - release 2.4
   * - Sign-off hold at FF at the top on an input port into an ingress register (``req2_flit[32]``), read against the mean arrival at the spine's flops. The chip's minimum input delay of 0 is binding.
     - +4.1 ps (+4.2 ps in the derivative)
     - release 2.4
   * - Flat hold at FF, inside bank 2 (base) and on the same input port into its ingress register (derivative)
     - +6.1 ps (+4.2 ps in the derivative)
     - release 2.4
   * - The combined drop at the worst bank
     - 1.287% VDD at ``u_bank7`` at 900 MHz
     - release 2.3
   * - Sign-off's mutant draw leaves two survivors in each bank. ``make check-victim`` kills the one in the victim search. The other inverts the clock of one reference-count entry's clock gate, which in a simulation without delays moves that entry's updates half a cycle earlier. A count changes only in a cycle in which M issues nothing (a writing request in U, or a walk step with M stopped), and the victim search does not run while counts change, so no read sees the earlier value and no test without delays can detect it. This rests on reading the RTL, not on a proof.
     - 28 of 30 mutants caught in each bank
     - release 2.3
   * - Sign-off's mutant draw at the top leaves two survivors. In the draw over all modules, a ring node's ``collect_q`` is stuck at 0 in the term that clears ``request_seen_q``. It differs only in a cycle in which a ring reset has already dropped the request, and neither the uses of ``request_seen_q`` nor any output read that cycle, which rests on reading the RTL. In the control draw, bank 1's prefix table decrements entry 36 whenever the decrement index names it (``decrement`` stuck at 1). No test answers that one yet, and it has not been analysed.
     - 29 of 30 and 19 of 20 mutants caught at the top
     - CI at ``9d080d2``
   * - The root's net of the base bank's clock brings the inputs of the north and west hubs slews set by the wire. Every hub output and its loads stay under 60 ps.
     - 82.8 to 85.4 ps at SS, up to 52.6 ps at the loads
     - release 2.3, ``make sf_bank-hub-slews``
   * - The banks' own drop comes closest to its 0.6% share at 900 MHz. The base bank's VDD figure rose from 0.392% in release 2.2 and was not traced; the derivative's single macro draws its current through the two straps nearest its centre.
     - 0.506% VDD (base), 0.486% VSS (derivative)
     - release 2.3
   * - The banks' register skew rose from 15.1 ps (base) and 15.0 ps (derivative) in release 2.2 to 19.4 and 16.3 ps and was not traced; both stay inside the plan's 25 ps.
     - 19.4 ps at SS, 12.2 ps at FF (base); 16.3 and 12.8 ps (derivative)
     - release 2.3
   * - A change repeated in each of the prefix table's 64 entries is beyond the spares.
     - 264 spare cells a bank (220 in the derivative), 322 at the top
     - release 2.3
   * - Each new base layout stitches the chains afresh, so a test program of an earlier release does not fit release 2.3
     - chain 4: 7,294 flops, not inverting
     - release 2.3
   * - The DRC deck of sign-off runs on a draw of windows, so the chip's own DRC must cover the whole block
     - 194 of 966 windows (top), 36 of 90 (bank)
     - release 2.3
