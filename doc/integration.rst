==============================
Mayville-SF integration notes
==============================

Mayville-SF is the snoop filter of one home node. It is delivered as one hard block, ``snoop_filter``, 206.334 x 456.030 um in ASAP7. The block holds the spine logic in a foot band at its south edge and eight copies of the hardened bank ``sf_bank``, each with three SRAM macros. It runs at 800 MHz on ``clk`` and 100 MHz on ``ring_clk``. The ports, flit formats, ordering and reset rules are specified in Mayville-SF interface, and the design in Mayville-SF plan.

This is release 1.3: the base layers of release 1.2 with a metal-only change on M1 to M5 and the vias V1 to V4, which adds CONTROL bit 2, INGRESS_HOLD, and sets the revision to 0x01 (see Ingress hold). Release 1.2's layouts are those of bank R8, top R15 and flat 5 in the run table, and release 1.3's top is top R16 and flat 6. Both levels and the changed top passed sign-off in release mode in the release run, ``make signoff`` on a clean clone of the release commit. Every measured figure below names its run. The SRAM views exist for the typical corner only, so every timing, drop and power figure that passes through an SRAM is an estimate.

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

The budgets are the delays outside the block, counted from the mean arrival of the port's clock at the block's registers. They are timed at SS (0.63 V, 100 C) with 5% derates, 40 ps setup and 10 ps hold uncertainty. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are 0 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 15 15

   * - Interface
     - Ports
     - Clock
     - ``func``, in / out (ns)
     - ``shift``, in / out (ns)
   * - Request
     - ``req<i>_valid``, ``req<i>_flit`` in, ``req<i>_ready`` out
     - ``clk``
     - 0.44 / 0.50
     - 5.0 / 5.0
   * - Response
     - ``rsp<i>_ready`` in, ``rsp<i>_valid``, ``rsp<i>_flit`` out
     - ``clk``
     - 0.44 / 0.50
     - 5.0 / 5.0
   * - Back-invalidation
     - ``binv_ready`` in, ``binv_valid``, ``binv_flit`` out
     - ``clk``
     - 0.625 / 0.625
     - 5.0 / 5.0
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[4:0]`` in, ``scan_out[4:0]`` out
     - ``clk``
     - 0.44 / 0.50
     - 5.0 / 5.0 (``rst_n`` held high)
   * - Scan chain 5
     - ``scan_in[5]`` in, ``scan_out[5]`` out
     - ``ring_clk``
     - 0.44 / 0.50
     - 5.0 / 5.0
   * - Ring
     - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]`` in, ``ring_out_valid``, ``ring_out_data[7:0]`` out
     - ``ring_clk``
     - 5.0 / 5.0
     - 5.0 / 5.0

Each figure is the maximum of a window whose minimum is 0, as the top's sign-off configuration holds it. With the 1.25 ns period this leaves 770 ps inside for the inputs on ``clk``, 710 ps for the outputs and 585 ps for the back-invalidation port, whose signals are registered at the pins (Mayville-SF plan, Timing budgets). 
``req<i>_ready`` is combinational from ``rst_n``, a port-to-port path with 1250 - 440 - 500 - 40 = 270 ps inside. The chip must time this path from its ``rst_n`` driver to the home node's ready inputs. Its worst slack is +67.0 ps at SS flat (release 1.1). Because its input and output count from the same reference, its own hold check needs about 40 ps of delay at FF, and the path carries one delay cell for that. Every other port is registered inside the block. In ``shift`` the constraints hold ``rst_n`` high, so the chip must keep it high while the chains shift.

The hand-off constraints express the mean arrival as a reference pin on one register clocked at that mean (``u_node0.result_data_q[10]`` for ``clk``). That mean is the one of the spine's own 6,289 flops. At the chip the banks' 29,824 flops count too, and their mean arrival lies within 10 ps of it (``clk`` below). The block's flow repairs against that whole-block mean as well, and flat timing checks it.

Bank partition
==============

The bank has 174 signal pins on M4 along its east edge, the edge that faces the spine, and its supply pins are its M5 straps. Its abstract obstructs M1 to M5 over the whole outline, so M6 to M9 are free above it, and the top runs bank buses and its M8 and M9 mesh there. Every signal across the boundary is registered at both ends, so each crossing is one register-to-register wire. The budgets below hold in both orientations, because MY keeps the order of the pins along the edge and both orientations face the spine.

The budgets count from the mean clock arrival at the bank's registers, in ps, with the drivers and loads of the top's ports. They come from the bank's sign-off configuration. The last two columns are the delays outside the bank that flat timing measured on the layouts of release 1.1: the largest setup delay at SS and the smallest hold delay at either corner, over the four R0 and the four MY instances.

===============================  ===  ===========  ===========  ==============  =============
Ports                            Dir  ``func``     ``shift``    Setup, R0 / MY  Hold, R0 / MY
===============================  ===  ===========  ===========  ==============  =============
``rst_n``                        in   50 to 875    50 to 5000   668.0 / 714.6   62.6 / 81.6
``req_valid``, ``req_data``      in   50 to 750    50 to 5000   535.2 / 518.0   53.4 / 52.5
``rsp_credit``, ``binv_credit``  in   45 to 675    45 to 5000   416.2 / 452.8   65.2 / 65.1
``req_credit``                   out  10 to 550    10 to 5000   395.6 / 379.3   101.5 / 99.5
``rsp_valid``, ``rsp_data``      out  -15 to 1000  -15 to 5000  798.5 / 770.5   40.8 / 41.2
``binv_valid``, ``binv_data``    out  -30 to 875   -30 to 5000  726.6 / 674.6   35.3 / 29.3
``clear_done``, ``events``       out  -50 to 500   -50 to 5000  303.4 / 323.9   26.0 / 20.8
``scan_en``                      in   held at 0    0 to 5000
``scan_in``                      in   0 to 850     -10 to 5250  5096.1 / 319.3  8.3 / 62.6
``scan_out``                     out  0 to 850     25 to 5450   343.5 / 5351.5  88.6 / 112.6
===============================  ===  ===========  ===========  ==============  =============

The scan figures are those of ``shift``. In ``func`` the chains are held by ``scan_en``. The large scan figures belong to ``u_bank0``, whose chains start at the top's scan inputs, and to ``u_bank7``, whose chains end at the top's scan outputs.

Each maximum is the largest setup delay at SS of two earlier builds of the top plus 100 ps, rounded up to 25 ps, and each minimum the smallest hold delay less 25 ps, rounded down to 5 ps (Mayville-SF plan, Timing budgets, Bank boundary). The status, response and back-invalidation outputs have negative minimum delays. In the builds that the budgets come from, the registers that capture them at the foot and in the ring nodes were clocked later than the bank's own, so the bank must hold these outputs past the clock edge. Since release 1.1 the two are clocked within 10 ps of each other, and these outputs keep 20 to 40 ps of hold to spare.

The top's flow holds its side of every crossing to these budgets: from the clock tree on it times each bank through budget views, whose port arcs take exactly the bank's share of each window (Mayville-SF plan, Both sides of a crossing). ``make flat-timing`` followed by ``make bank-budgets`` checks every bank pin after each build. A bank placed in another parent, or elsewhere in this one, keeps these budgets only when the same check passes there at SS and FF, in each orientation used.

Alone, the bank's clock reaches its 3,728 registers at 171.9, 184.5 and 196.4 ps (minimum, mean, maximum) with 24.5 ps of skew at SS, and at 106.8, 117.9 and 129.1 ps with 22.4 ps at FF (release 1.1). Its tree keeps the builder's leaves under a root at the pin, an east trunk and hubs at the compare channel's mouth (Mayville-SF plan, Clock distribution, Bank). A parent feeds each M5 strap where its own M8 straps cross it. The bank's drop run assumes a crossing every 10 um per rail (VDD at y = 2.8 um plus multiples of 10 um, VSS at 7.8 um), so a parent must cross the straps at least that densely. The top does so every 5.2 um.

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
     - 1.25 ns
     - 10 ns
     - Banks, foot, core side of the five ring nodes, event counters
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring side of the five ring nodes, scan chain 5

The two clocks are asynchronous, and the chip needs no phase or frequency relation between them. No clock is divided or generated inside the block. The only crossings are in the five ring nodes. Each carries a four-phase request and acknowledge through two-flop synchronizers, with the command and result held stable while their level is high. Every path between the clocks is bounded to 1.25 ns with clock latency ignored, and hold between them is cut. The block was signed off with 40 ps setup and 10 ps hold uncertainty on both clocks, and the chip's clock jitter must fit inside these.

The Liberty views carry the insertion delay from each clock pin as minimum and maximum clock-tree paths, and the chip's tree balances ``clk`` against them. Inside the block ``clk`` drives one buffer at the pin and a trunk up the spine with a tap for each bank pair, and the top's registers are delayed to land with the banks' (Mayville-SF plan, Clock distribution). The figures below are from ``make clock-skew`` and ``make flat-timing`` on the layouts of release 1.1, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock and registers
     - SS min / mean / max, skew
     - FF min / mean / max, skew
   * - ``clk``, the top's own 6,289 registers
     - 343.2 / 363.3 / 385.2, 42.0
     - 221.9 / 236.2 / 250.1, 28.2
   * - ``clk``, the 3,728 registers of each bank, flat
     - mean 355.8 to 358.5, 24.5
     - mean 244.3 to 246.2, 22.4
   * - ``clk``, mean over all 36,113 registers, flat
     - 358.4
     - 243.8
   * - ``clk``, minimum / maximum clock-tree path in the Liberty view
     - 324.0 / 396.0
     - 213.2 / 273.5
   * - ``ring_clk``, 785 registers
     - 259.2 / 263.6 / 269.3, 10.2
     - 166.7 / 172.8 / 178.5, 11.8

The banks' registers are clocked within 10 ps of the top's own, so the flat mean, from which the port budgets count in a chip-level run, lies 4.9 ps before the top's own mean at SS and 7.6 ps after it at FF. Against release 1.0 the chip's tree balances against about 180 ps less insertion at SS (Liberty paths 489.6 / 604.2 ps then) and a ``clk`` pin of 2.46 fF instead of 3.19 fF at SS, and needs nothing else done differently.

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
     - Low while the banks clear their SRAMs. It rises, if the skid buffer has room, 256 to 300 cycles after ``rst_n`` is first sampled high. The plan counts the first accepted request at edge 262.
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
   :widths: 46 30 24

   * - Drop per rail
     - VDD / VSS
     - Run
   * - Bank alone, against 0.6%
     - 0.350% / 0.403%
     - release 1.1
   * - Top alone, against 1.4%
     - 0.306% / 0.352%
     - release 1.1
   * - Combined at the worst bank, against 2%
     - 1.102% (``u_bank7``) / 0.673% (``u_bank0``)
     - release 1.1
   * - Top's own cells in the combined run, against 1.4%
     - 0.939% / 1.175%
     - release 1.1

The specification gives the SRAM power at full rate, one access per cycle, as 2.5 mW for each ``fakeram_256x64`` and 4.5 mW for each ``fakeram_256x128``. A bank's three macros take 9.5 mW and the block's 24 take 76 mW. The sign-off power run adds these figures to what the macros' Liberty gives, and in the bank's run the three SRAMs come to 16.43 mW of the bank's 18.32 mW (release 1.1). The block draws 152.6 mW in the top's run (release 1.1), with each bank counted at the 18.32 mW of its own run. The clock takes 10.4 mW of the standard cells' power, 2.06 mW in the top's own cells and 1.04 mW in each bank. Both runs use the testbench's ``workload`` run at the typical corner in ``func``, so the figures are averages on that traffic and estimates.

Scan
====

Every flop is a scan flop, on one of six chains. Chains 0 to 3 run through the four chains of every bank in series, from ``u_bank0`` to ``u_bank7``. A chain never mixes clocks.

======  ===================================  ============  =====  =========  ==============
Chain   Ports                                Clock         Flops  Inverting  Shift at 10 ns
======  ===================================  ============  =====  =========  ==============
0 to 3  ``scan_in[3:0]``, ``scan_out[3:0]``  ``clk``       7,456  no         74.56 us
4       ``scan_in[4]``, ``scan_out[4]``      ``clk``       6,290  no         62.90 us
5       ``scan_in[5]``, ``scan_out[5]``      ``ring_clk``  785    yes        7.85 us
======  ===================================  ============  =====  =========  ==============

Chain 5 inverts, so the tester must expect the complement of each bit shifted in. In release 1.2 chain 4 had 6,289 flops and inverted too. Release 1.3 put the new hold flop on it between ``u_node0.settle_q[4]`` and ``u_node0.settle_q[5]``, and its hand-off carries the chains as the scan check traced them from the final netlist (``snoop_filter.chains``). ``scan_en`` selects shift in every flop and opens every clock gate. In ``shift`` it is 1, both clocks run at 10 ns, every port has 5 ns outside, and ``rst_n`` is held high. In ``func`` it must be held at 0, and there is no capture mode apart from ``func``. Loading one pattern takes 7,456 shift cycles, 74.56 us. The chain lengths and inversions are those of ``make check-scan``, which flushed every chain of the final netlists after exactly its length (release run). Flat setup in ``shift`` is +247.2 ps at SS (release 1.1).

Spare cells and revision
========================

Both levels carry spare cells for metal-only changes, placed by the spare stage from the control logic that they serve (Mayville-SF plan, Spare cells and revision). Each cluster stands in one row: flops at both ends, 19 gates (``INVx1`` 2, ``INVx2``, ``BUFx2``, ``NAND2x1`` 2, ``NOR2x1`` 2, ``AND2x2``, ``OR2x2``, ``NAND3x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``AOI22x1``, ``XOR2x1`` 2, ``XNOR2x1`` 2) and its own ``TIELOx1`` in the middle, all RVT. Every input, and each flop's D, SI and SE, is on the cluster's tie net ``spareN_low``. Outputs are open. Each spare flop is clocked from the nearest ungated leaf of its clock. Cells are named ``spareN_KIND_M`` and ``spareN_flopM`` and are FIXED. In release 1.2 none carried a function. Release 1.3 uses eleven (see Ingress hold), and its hand-off lists them with their roles (``snoop_filter.used_spares``). The list of each level's spares, with cell, place and orientation, is ``LEVEL.spares`` among the hand-off views, and ``make check-spares`` holds the final layouts to it.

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
     - 21.98, 45.09
     - 2 on ``clk``
   * - ``spare1``
     - pipeline
     - 71.98, 66.69
     - 2 on ``clk``
   * - ``spare2``
     - pipeline
     - 21.98, 66.69
     - 2 on ``clk``
   * - ``spare3``
     - prefix
     - 63.45, 73.71
     - 2 on ``clk``
   * - ``spare4``
     - prefix
     - 34.07, 91.53
     - 2 on ``clk``
   * - ``spare5``
     - walker
     - 21.55, 52.11
     - 2 on ``clk``
   * - ``spare6``
     - queues
     - 21.98, 65.88
     - 2 on ``clk``
   * - ``spare7``
     - queues
     - 76.73, 76.95
     - 2 on ``clk``
   * - ``spare8``
     - reach, prefix
     - 74.03, 21.33
     - 2 on ``clk``
   * - ``spare9``
     - reach, pipeline
     - 21.98, 8.91
     - 2 on ``clk``
   * - ``spare10``
     - reach, prefix
     - 57.46, 48.60
     - 2 on ``clk``
   * - ``spare11``
     - reach, prefix
     - 63.23, 99.09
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
     - 50.00, 31.05
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare1``
     - node1
     - 93.53, 121.23
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare2``
     - node2
     - 89.80, 218.16
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare3``
     - node3
     - 90.67, 265.95
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare4``
     - node4
     - 89.80, 370.44
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare5``
     - requests
     - 54.54, 24.30
     - 2 on ``clk``
   * - ``spare6``
     - requests
     - 59.83, 39.42
     - 2 on ``clk``
   * - ``spare7``
     - responses
     - 131.92, 23.76
     - 2 on ``clk``
   * - ``spare8``
     - responses
     - 164.81, 25.65
     - 2 on ``clk``
   * - ``spare9``
     - binv
     - 116.80, 25.11
     - 2 on ``clk``
   * - ``spare10``
     - ingress
     - 57.94, 21.60
     - 2 on ``clk``
   * - ``spare11``
     - control
     - 90.72, 25.92
     - 2 on ``clk``
   * - ``spare12``
     - reach, node4
     - 89.80, 439.29
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare13``
     - reach, node1
     - 97.69, 68.85
     - 2 on ``clk``, 2 on ``ring_clk``
   * - ``spare14``
     - reach, node2
     - 89.80, 160.65
     - 2 on ``clk``, 2 on ``ring_clk``

A metal-only change cuts the inputs it needs off the tie net, joins them and the output to the function's nets, and reroutes only those nets. A spare flop that is used must also join a scan chain: its SE goes to the nearest ``scan_en`` branch, and it is put between two neighbouring flops of one chain, which then grows by one and inverts once more. The test program must be given the new length and inversion. Spare flops off the chains capture 0 in both modes and are ignored by test.

The revision field is bits 7 to 0 of the ID register (Mayville-SF interface, Registers), 0x00 in release 1.2 and 0x01 in release 1.3. Each bit is driven by its own tie cell, such as ``u_cfg_regs.u_revision.gen_bit[3].u_bit._1_`` for bit 3, and a tie cell of the other value stands beside it (``revision3_high``). A revision moves the bit's net from one to the other. A metal-only change of the bank is a change of the top's GDS too, so the top's revision counts both levels.

Ingress hold
============

Release 1.3 adds CONTROL bit 2, INGRESS_HOLD, with which the ring master can close the four request ports without a reset so that the home node can drain the block before its clock is gated or its configuration changes (Mayville-SF interface, Ingress hold). While it is set every ``req<i>_ready`` is low, accepted requests are answered and the rest of the block runs on. The ports are closed before the reply of the setting write leaves ``ring_out``. A core reset clears the bit, and a ring reset leaves it. The ID register reads 0x5346_0101.

The change was made in metal only, on release 1.2's top (Mayville-SF plan, Ingress hold). The changed masks are M1, V1, M2, V2, M3, V3, M4, V4 and M5, where M5 and V4 only lose four old branches. M6 to M9, their vias and every base layer are release 1.2's, which the change's sign-off holds frozen. The banks do not change.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Cluster
     - Used in release 1.3
     - Left
   * - ``spare5``
     - ``flop1``, ``ao22_1``, ``nor2_1``, ``nor2_2``, ``inv_1``, ``inv_2``, ``nand3_1``, ``oai21_1``
     - 12 gates, ``flop2``, the tie cell
   * - ``spare10``
     - ``nor2_1``, ``nor2_2``, ``and2_1``
     - 16 gates, both flops, the tie cell
   * - Revision cells
     - ``revision0_high`` drives bit 0
     - the other 15
   * - Every other cluster
     - none
     - all

335 of the top's 346 spare cells are left, and all 264 of each bank's.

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

Hand-off views
==============

``make views`` builds both levels from a clean checkout and copies their views into ``build/handoff/snoop_filter`` and ``build/handoff/sf_bank``. ``make hold-views`` builds release 1.3's top on them and copies its views into ``build/handoff/snoop_filter_1.3``, with the used spares and the traced chains beside them. ``make signoff`` builds them too, as one of its steps. LEVEL below stands for ``snoop_filter`` or ``sf_bank``.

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
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of each mode as the final layout's session wrote them

Every view that contains the SRAMs rests on their typical-only Liberty, whose arcs carry a 10% derate at every corner in place of the standard cells' 5%. The Liberty views of both levels at SS and FF, the slack and hold figures, the budgets derived from flat timing, the drop and the power are therefore estimates, and a chip run on these views inherits that.

Weak points
===========

These stand in release 1.3 (the release run, whose layouts are those of bank R8, top R16 and flat 6). A figure from release 1.2 is one that the change did not touch.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Weak point
     - Figure
     - Run
   * - Every timing, drop and power figure through an SRAM rests on its typical-only view and is an estimate.
     - 10% derate on the SRAM arcs
     - all
   * - Sign-off hold at FF at the top on an input port into an ingress register (``req2_flit[30]``), read against the mean arrival at the spine's flops, above the ECO stage's aim of 2 ps. The chip's minimum input delay of 0 is binding. Release 1.3 took 0.2 ps of it, because with the hold flop in use another register is nearest the mean arrival.
     - +3.8 ps (+4.0 ps in release 1.2)
     - release 1.3
   * - Hold at FF inside a bank (``u_pipe.u_tag_row`` into the tag SRAM), alone and flat
     - +6.4 ps (bank), +6.5 ps (flat)
     - release 1.2
   * - Flat hold on the bank's request inputs against their minimum delay of 50 ps, since the foot's registers no longer come after the banks'
     - ``req_data`` 52.5 ps
     - release 1.2
   * - The bank's register skew is 31.9 ps at SS, because a second leaf buffer under one hub clocks some port registers 18 ps after the mean
     - 31.9 ps
     - release 1.2
   * - Release 1.3 used 11 of the top's spare cells, and cluster 5 by CONTROL's registers has no NOR2, NAND3, OAI21 or AO22 left. A change repeated in each of the prefix table's 64 entries is beyond the spares.
     - 264 spare cells a bank, 335 left at the top
     - release 1.3
   * - Chain 4 changed in release 1.3, so a test program must take its length and inversion from release 1.3's hand-off
     - 6,290 flops, not inverting
     - release 1.3
   * - Combined drop at the worst bank
     - 1.110% VDD at ``u_bank7``, 0.671% VSS
     - release 1.2
   * - The DRC deck of sign-off runs on a draw of windows, so the chip's own DRC must cover the whole block
     - 194 of 966 windows (top), 36 of 90 (bank)
     - release 1.1
   * - The kit has no LVS deck. Sign-off traces metal and vias to the cells' pins and extracts no device, and the top is traced to the bank pins only.
     - none
     - release 1.1
