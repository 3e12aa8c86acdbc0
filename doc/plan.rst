================
Mayville-SF plan
================

Mayville-SF is the snoop filter of one home node in a 64-core server processor. For every private L2 line in the home node's share of the address space, it records which of the 16 core clusters may hold the line. The home-node pipeline sends lookups and updates on four 64-bit request ports. The filter answers each request on the response port of the same number with the line's state before the request.

A crossbar in a central spine steers each request by its three low line-address bits to one of eight identical banks. A bank tracks 256 sets of 8 ways, so the filter tracks 16,384 lines. Each way stores a 6-bit pointer into the bank's prefix table in place of the 21 high tag bits, which keeps a way at 16 bits of tag state and 16 bits of presence. When the filter drops a line that clusters may still hold, it sends a back-invalidation to the snoop generator on its own 64-bit port. A daisy-chained register ring on its own 100 MHz clock reaches the configuration registers and the event counters.

The block is built in ASAP7 for 800 MHz at the SS corner as two levels. The bank partition ``sf_bank`` is hardened once and placed eight times as ``u_bank0`` to ``u_bank7``. The top ``snoop_filter`` holds the spine logic and the eight bank instances. Everything seen at the ports and registers, with the exact outcome of every operation, is specified in Mayville-SF interface. This document is the rest of the specification.

Units
=====

The spine logic sits mostly in a foot band at the south edge, next to the ports. Only the ring nodes of the bank pairs and their counters sit in the spine proper.

.. list-table:: Spine units (``snoop_filter``)
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Copies
     - Work
   * - ``sf_ingress``
     - 4
     - Two-entry skid buffer per request port, so that ``req<i>_ready`` comes from a register.
   * - ``sf_req_xbar``
     - 1
     - Round-robin arbiter per bank over the four port heads, a counter of four credits per bank, and one output register per bank that drives the bank boundary.
   * - ``sf_rsp_xbar``
     - 1
     - Four-entry response buffer per bank at the foot end of the boundary, round-robin arbiter per response port over the eight buffer heads, output register per port.
   * - ``sf_binv_arb``
     - 1
     - Four message registers per bank, each with its count of older responses still in the foot buffer, round-robin over the banks, insertion of the bank bits into the line address, output register.
   * - ``sf_reset``
     - 1
     - Core reset pipeline, the ``ports_open`` flag and the all-banks-clear flag.
   * - ``sf_ring_node``
     - 5
     - Node 0 at the foot and nodes 1 to 4 beside the bank pairs. Each passes ring bytes on and crosses its accesses into the ``clk`` domain.
   * - ``sf_cfg_regs``
     - 1
     - ID, CONTROL, SCRATCH and the foot counters, behind node 0.
   * - ``sf_event_counters``
     - 4
     - Six 32-bit event counters for each of the two banks of a pair.

.. list-table:: Bank units (``sf_bank``), hardest first
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``sf_prefix_table``
     - ``PREFIX_ENTRIES`` entries of valid bit, 21-bit prefix and 12-bit reference count, in flops. Match and allocation complete in one cycle.
   * - ``sf_bank_pipe``
     - Stages M, C and U, the SRAM port schedule and the hazard interlock.
   * - ``sf_way_select``
     - Way compare, hit, free way and victim way.
   * - ``sf_walker``
     - Zero fill of the SRAMs after reset, and the prefix walk.
   * - ``sf_bank_queue``
     - Four-entry request queue whose freed entries return credits to the foot.
   * - ``sf_rsp_queue``, ``sf_binv_queue``
     - Output queues. The response queue holds four responses. ``sf_binv_queue`` keeps the set of up to six back-invalidations until the top's ``binv`` port has accepted them, and the whole message of up to three until it crosses to the foot, which holds it from there on.
   * - Wrappers
     - ``sf_sram_256x64``, ``sf_sram_256x128``, ``sf_clock_gate`` (the kit's ``ICGx1_ASAP7_75t_R``) and ``sf_sync`` (two flops without reset).

``PREFIX_ENTRIES`` is 64 until the first synthesis gives a cell count. The specification accepts 40 to 64, and a smaller table is the first lever if the bank does not fit its outline. The pointer stays 6 bits wide for any size in that range. The reference count is 12 bits because all 2,048 ways of a bank can point to one entry.

Bank pipeline
=============

A request passes through three stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - M
     - The head of the bank queue presents its set to all three SRAMs. The prefix table matches the high tag and, for a READ_SHARED or READ_UNIQUE whose prefix is absent, allocates the lowest free entry.
   * - C
     - Way compare on the SRAM outputs (pointer and low tag, way valid when its presence is non-zero). Hit way, unique and presence, then the lowest invalid way, else a victim way from the bank's LFSR.
   * - U
     - The response goes into the response queue. A write builds the three new rows and writes them. Reference counts change, and a victim way goes into the back-invalidation queue.

M is the head's own cycle, so there is no register between the queue and the SRAM address. The SRAMs are single-port, so in each cycle they either read for M or write for U. The head enters M only in a cycle in which U does not write, C holds no write to the head's set, the head's set matches no back-invalidation still held by the bank, the response and back-invalidation queues have room for everything in flight, and no drain or walk is in progress. A request behind a write to its own set therefore reads in the cycle after that write, three cycles after the write's own read. Every READ_SHARED, READ_UNIQUE and EVICT writes, whether or not the row changes, so a writing request costs two SRAM cycles and bank throughput does not depend on data.

Since M allocates in the same cycle in which it matches, the next request in M sees the new entry. An entry counts as free when its valid bit is clear, or when its count is zero and no request in C or U carries its index. The second condition keeps a pending fill from losing its entry.

When an allocation finds no free entry, the response goes out at the normal time, since no way can match an absent prefix. On this first pass the request still takes the write slot and writes its row back unchanged. The bank then stops issuing and drains C and U. If an entry became free during the drain, the waiting request takes it. Otherwise the prefix table finds the entry with the lowest non-zero count, one count bit every two cycles, and the walker goes through the 256 sets.

For each set the walker reads the row, keeps it in a register (the macro's read data is defined only in the cycle after the read) and marks every valid way that points to the victim entry. A set without such a way costs two cycles. Otherwise the walker pushes one back-invalidation per cycle while ``sf_binv_queue`` has room, lowering the victim's count with each, and after the last one writes the row back with those ways cleared. A walk therefore takes 512 cycles, plus one cycle for each cleared way and each written set, plus any wait for queue room. The waiting request then re-reads its set through M under the same conditions as any request, the set hold included. It takes the freed entry and fills its way without a second response, and issue resumes.

A set can hold up to eight ways on the victim entry, more than ``sf_binv_queue`` holds, and the walk still finishes. The queue empties without the walker's help. The bank issues nothing during the walk, so each held back-invalidation crosses to the foot, is offered at ``binv`` once the responses of the requests before it have been transferred, and frees its entry when its credit returns, and the walker pushes the next way in the following cycle. This needs only the ready duties of the home node and the snoop generator (Mayville-SF integration notes, Neighbours). The pipeline model in Mayville-SF protocol models differs here, because its walker writes a set back only when the queue has room for every way it clears, which with its two ways and two queue entries never stalls for good. The one-way-at-a-time walker of the RTL is therefore outside the model.

After reset the walker writes a zero row to each of the 256 sets, one per cycle, and then raises ``clear_done``. The contents of the SRAMs are never assumed at power-up.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Macro
     - Contents
   * - ``u_tag_lo``
     - ``fakeram_256x64``
     - Ways 0 to 3, 16 bits each: unique, low tag [8:0], prefix pointer [5:0]
   * - ``u_tag_hi``
     - ``fakeram_256x64``
     - Ways 4 to 7, same layout
   * - ``u_presence``
     - ``fakeram_256x128``
     - Presence of ways 0 to 7, 16 bits each

The macros have no write mask, so every write is a full row built from the row read in M. The kit's behavioural model ORs a write into the array. The testbench and the sign-off therefore use our own model of each macro, with the same pins, in which a write replaces the row and read data is defined only in the cycle after a read.

The fakeram Liberty views exist for the typical corner only (0.7 V, 25 C). Their arcs and checks carry a 10% derate in every corner instead of the 5% of the standard cells. The read path starts with 0.218 ns of clock-to-output in that view, 0.240 ns with the derate, and the address, enable and data setup is 0.050 ns, 0.055 ns with the derate. Every timing or power figure that rests on these views is an estimate.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Banks, foot, core side of the ring nodes, counters
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring side of the five nodes, asynchronous to ``clk``

Both resets are active low and synchronous to their own clock, because the ASAP7 scan flops have no asynchronous reset. The core reset goes through a pipeline of three register stages in ``sf_reset``. Spine flops are reset from stage 3. Each bank's ``rst_n`` port is driven from stage 2 and registered once inside the bank, so every core flop, in the spine or in a bank, enters and leaves reset on the same edge, three edges behind the port. The ring flops use ``ring_rst_n`` directly, since the ring holds no state that has to agree with the core.

The request ports close at the first ``clk`` edge at which ``rst_n`` is low, before the pipelined reset has reached any flop. ``req<i>_ready`` is the skid buffer's registered ready ANDed with ``ports_open`` and with the raw ``rst_n``, and from release 1.3 also with ``~ingress_hold`` (see Ingress hold). ``ports_open`` is cleared at every edge at which ``rst_n`` is sampled low and set again only when all three stages are high and every bank has reported its clear done. The path from ``rst_n`` to ``req<i>_ready`` is therefore combinational, 270 ps port to port (see Timing budgets).

Counting the first edge at which ``rst_n`` is sampled high as edge 0, the reset pipeline takes edges 0 to 2 and the clear takes edges 3 to 258, the last of which sets ``clear_done``. The foot's register of the eight flags, the all-clear register and ``ports_open`` take one edge each, so ``req<i>_ready`` rises after edge 261 and the first request can be taken at edge 262. Mayville-SF interface allows 256 to 300.

Clock gates (``sf_clock_gate``) sit on the prefix-table entries, queue storage, wide pipeline registers and counters. A gate's enable is the function's enable ORed with its domain's reset, so that the synchronous reset reaches every gated flop, and its test enable is ``scan_en``.

Each ring node crosses between the clocks with a four-phase request and acknowledge. The ring side holds the address, write flag and write data stable while its request is high. The core side performs the access, holds the read data and status stable while its acknowledge is high, and each level is synchronized by ``sf_sync``. The data and status are sampled only when the synchronized level is seen high, which the crossing check knows as a qualified crossing. Each side resets only its own registers, and ``sf_sync`` has no reset, so a level that is already high is not seen as a new edge when a side leaves reset. The outcome of an access that meets a reset of either side is given in Mayville-SF interface.

The ring side takes a command only when it is idle. A command for the node that arrives while it is still busy with the previous one is taken off the ring all the same and dropped. The command register has no reset. It is loaded only while the request is low, so the core side never sees it change under a request that is still passing the synchronizer after a ring reset. The core side's result register has no reset either, so a result that has been acknowledged stays stable through a core reset.

After a core reset, the core side waits 64 ``clk`` cycles, counted by a 6-bit register, before it performs an access or answers a request that was already high during the reset as aborted. The wait covers two hazards:

* A core reset can cut an acknowledge short while the ring side is still sampling the result through its synchronizer. An aborted answer written within that time would change the result under it. 64 ``clk`` cycles are eight ``ring_clk`` cycles, more than the two or three in which the ring side can still see the acknowledge high.
* At power-up the core can leave reset before ``ring_rst_n`` has reached the request register and crossed the synchronizer. Without the wait the core side would take the unreset request as an access.

The counters of a node share one adder (``sf_counter_array``). An event first goes into a 4-bit pending count of its counter. In every cycle one counter in turn, or the one being read, moves its pending count into its 32-bit total through a two-stage adder, and a read returns the total with the pending count added. With 12 counters at a bank-pair node and 13 at the foot, a pending count holds at most 14 events as long as reads are more than about 14 ``clk`` cycles apart. A node performs one access at a time and each access takes several ``ring_clk`` cycles, so its reads are always much further apart than that.

Every path between ``clk`` and ``ring_clk`` is bounded by ``set_max_delay -ignore_clock_latency`` to 1.25 ns, with hold cut. Held data then settles before the receiving side can see the synchronized level two of its own edges later, for either direction. There are no divided or generated clocks.

Modes and test
==============

There are two modes. In ``func`` the case analysis holds ``scan_en`` at 0. In ``shift`` it holds ``scan_en`` at 1 and both clocks run at 10 ns, and every port has 5 ns of the period on the outside.

Every flop is a scan flop. The chains are stitched by location after the first global placement, so the RTL ties ``scan_out`` low and leaves ``scan_in`` unread. A chain never mixes clocks and never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Chains
     - Route
   * - ``sf_bank``
     - 4
     - ``scan_in[3:0]`` to ``scan_out[3:0]``, all on ``clk``, about 850 flops each
   * - ``snoop_filter`` chains 0 to 3
     - 4
     - Through the banks in series, bank 0 to bank 7, about 6,800 flops each
   * - ``snoop_filter`` chain 4
     - 1
     - Foot and spine flops on ``clk``, about 4,000 flops
   * - ``snoop_filter`` chain 5
     - 1
     - Ring-side flops on ``ring_clk``, about 600 flops

The flop counts are estimates from the unit sizes above. The longest chain takes about 68 us to load at 100 MHz.

Power
=====

The specification gives the SRAM power at full rate, one access per cycle, as 2.5 mW for each ``fakeram_256x64`` and 4.5 mW for each ``fakeram_256x128``. A bank's three macros draw 2 x 2.5 + 4.5 = 9.5 mW, and the 24 macros draw 76 mW. These figures are used for IR in place of the macros' Liberty, whose clock-pin energy of 1.345 pJ per edge gives only about 2.2 mW at 800 MHz for either macro and is typical-only. The standard-cell power comes from the sign-off's power run on the workload and is not estimated here.

The specification allows 2% static IR drop per rail. Since the drops of the two levels add, the bank takes 0.6% and the top 1.4%. The sign-off judges IR at the typical corner, so the shares are 4.2 mV and 9.8 mV of the 0.7 V supply.

The bank has M1 and M2 rails along the rows and vertical M5 straps, 0.12 um wide, one pair every 5.4 um across the whole block. Each macro is crossed by three straps of each net, which reach its M4 supply bars, and the straps take under 8% of the M5 tracks. The M5 straps are the bank's supply pins.

The top has M1 and M2 rails and M5 straps every 4.32 um in the spine and the foot, and a mesh of M8 (horizontal) and M9 (vertical) over the whole die. Each rail has a 1.6 um strap every 10 um on both layers, and M8 drops onto the M5 straps of the spine and of every bank. Feed points on each M9 strap every 40 um stand for the chip grid above, with the VSS points halfway between the VDD points.

The output drivers of the response and back-invalidation ports draw most of the foot's current per cell, because each drives its port's 10 fF load, and they stand under the south ports. Each rail there reaches M5 only through one single-cut via stack every 4.32 um, so the drop in the lowest rows grows with the current that one rail collects between two stacks. The top's ECO stage therefore deals the port buffers, slew buffers and port hold cells over the eight rows of the port strip, so that every VSS rail of the strip takes a share of their current.

The M8 pitch sets the bank's feed pitch, because a bank's M5 strap is fed only where an M8 strap of the top crosses it. Along a strap segment fed at both ends and loaded evenly, the drop grows with the square of its length. At a 10 um M8 pitch the drop along the M5 straps is about 0.1%, which leaves 0.5% of the bank's share for its vias and rails, and at 30 um it would be about 0.9%, over the whole share (see Mayville-SF design review, DR-10). The bank's own IR run is therefore fed at the points where the top's M8 straps cross its M5 straps, so that this drop is counted in the bank's share.

Floorplan
=========

Bank
----

The bank's outline is fixed by 56% starting utilization, counted over cells and macros, and is near square. Its area is estimated as follows.

* Macros: 2 x (16.72 x 42.0) + 16.72 x 84.0 = 2 x 702.2 + 1,404.5 = 2,809 um².
* Standard cells: about 24,000. About one in seven is a flop (2,176 in the prefix table at 64 entries, about 800 in the queues and boundary registers, about 400 in the pipeline), and a scan flop ``SDFHx1_ASAP7_75t_R`` is 0.365 um². The remaining gates average about 0.085 um² (``NAND2xp5`` 0.058, ``AOI22xp5`` 0.087, ``AO22x1`` 0.131). That gives (3,400 x 0.365 + 20,600 x 0.085) / 24,000 = 0.125 um² per cell and 3,000 um² of cells.
* Outline: (2,809 + 3,000) / 0.56 = 10,373 um², a square of about 101.8 um.

The outline was derived with this rule from the netlist of the RTL freeze, 4,884.5 um² of cells and macros, and rounded to the row and site grid.

* Height: a square at 56% would be 93.4 um high, but the two stacked tag SRAMs (84.288 um with their gap), the 1.08 um keep-out and a 14 um strip of rows above them need 99.368 um. That rounds up to 369 rows, 99.630 um.
* Width: 4,884.5 / 0.56 / 99.630 = 87.547 um, or 1,621 sites of 0.054 um, 87.534 um.

The outline of 87.534 x 99.630 um (8,721.0 um², 56.0%) has been a fixed value of the floorplan since the freeze, and synthesis no longer moves it. The floorplan stops when a netlist's cells and macros fill more than 56.5% of the core (4,927 um²), half a point over the starting utilization, and a larger netlist needs a new outline.

The macros stand in a column on the west side. ``u_tag_hi`` and ``u_tag_lo`` sit one above the other, flush with the west and south edges, mirrored (MY) so that their pins, which the kit puts on the west long edge on M4, face east. A compare channel 20 um wide east of them holds the C and U logic. ``u_presence`` stands east of the channel unmirrored, so its pins face west into the same channel. The macros reach x = 16.72 + 20 + 16.72 = 53.4 um and y = 84 um.

* East of ``u_presence`` a region about 48 um wide holds the prefix table, the queues and the boundary registers, and every port sits on the east edge, which faces the spine.
* Above the macros a strip of about 17 um carries the few signals between the prefix table and the compare channel.
* Each macro has a 1.08 um keep-out. The narrowest rows beside a macro are in the compare channel, 20 - 2 x 1.08 = 17.8 um wide, so no row is narrower than 14 um and every row gets a tap.

The bank has 174 ports: the request bus (63 with its credit), the response bus (36), the back-invalidation bus (57), ``clear_done``, six event bits, ``clk``, ``rst_n`` and nine scan ports. They sit on M4 along the east edge, grouped by interface from north to south. At 174 pins plus gaps on about 94 um of edge, the pitch is about ten M4 tracks, so pin access is no concern. The bank routes on M1 to M5.

Top
---

The top is a tall rectangle. The foot band across the full width at the south edge holds the ingress buffers, the crossbars, the arbiters, ring node 0 and the port registers. Above it stand four rows of bank pairs. Bank 2r is placed R0 on the left and bank 2r+1 MY on the right, row r counted from the foot, so that both face the spine with their ports. The spine, 25 um wide, runs between the two bank columns from the foot to the north edge and holds ring nodes 1 to 4 and their counters beside their bank pairs. All ports but the ring sit on the south edge under the spine, and the ring enters and leaves at the north end of the spine.

* Width: 2 x 101.8 + 25 = 228.6 um, with the banks flush with the west and east edges.
* Height: a 40 um foot, four bank rows and three channels of 4 um, 40 + 4 x 101.8 + 3 x 4 = 459 um.

That is about 230 x 460 um, the tall rectangle of about 240 x 470 um in the first estimate. The plain channels are those between bank rows. They are 4 um, a little more after the bank corners are snapped to the 2.16 um grid, against at most 10 um. The row halo covers half a channel from each side, so no short row without taps is left in a channel. The foot is 40 x 229 = 9,160 um². The spine logic, about 15,000 cells or 1,900 um² at 0.125 um² per cell, fills about a fifth of it, which leaves room for the bus funnel.

The top routes on M1 to M7, and only M6 and M7 are free above the banks. Each bank bus carries about 164 signals (the request bus, the response bus, the back-invalidation bus, ``clear_done``, the events and ``rst_n``). The buses run vertically on M7 over the bank columns next to the spine and enter the spine on M6 at their own row. At the lowest row a column carries four banks' buses, 656 wires. The spine's own M7, 25 um at a 0.064 um pitch, has 390 tracks, about half of them for each column. The other 460 or so wires need 29 um of M7 over the bank at full track use, or about 60 um at half, of the bank's 102 um width.

The 481 south ports take about 48 um of the south edge, centred under the spine, on M3 and M5. The 20 ring ports take a few micrometres of the north edge inside the spine.

The frozen outline is built on the frozen bank outline, with the spine widened to 31 um after global routing overflowed at its foot at 25 um.

* Width: the right bank column starts at 87.534 + 31 = 118.534 um, rounded up to 118.800 um on the 0.432 um grid, and ends at 206.334 um. The spine is 31.266 um.
* Height: a 44 um foot rounds up to 45.36 um and the bank row pitch of 99.63 + 4 = 103.63 um to 103.68 um on the 2.16 um grid, and 45.36 + 3 x 103.68 + 99.63 = 456.03 um.

The die of 206.334 x 456.030 um (94,094.5 um²) is a fixed value of the floorplan too. The floorplan stops when the bank abstract is not the frozen bank outline or when the banks do not reach the east and north edges. We set no utilization limit for the top, because the eight banks take 74% of the die and the spine's cells have no target.

Clock distribution
==================

The core clock ``clk`` reaches 36,113 registers: 3,728 inside each bank behind its clock pin, 4,081 in the foot and 2,208 in the spine beside the bank pairs. The banks hold 83% of them and bring their own tree, whose mean register arrival behind the pin was 256.9 ps at SS and 159.1 ps at FF in the bank's view of release 1.0 (see Bank below for its new tree). The top's distribution is therefore set by two figures, the wire from the clock port to the farthest bank pin and the bank's own insertion. We drive the banks by a fixed trunk and delay the top's own registers until they land with the banks' registers.

The tree builder alone, as in release 1.0, centred its tree on the middle of the die, clocked the foot from there, and balanced the top's registers against the latest clock-tree path in the bank's view (about 310 ps at SS) instead of the mean. The top's registers then came 60 to 70 ps after the banks' (run record Clock distribution).

Trunk
-----

``clk`` enters on the south edge where the pin placer puts it (on M3 at x = 118.99 um in the present layout), and the root buffer sits four rows above it. The trunk climbs the spine around its centre line at x = 103.17 um, midway between the clock pins of the left and right banks (87.53 and 118.80 um), and forms an H of two levels over the four rows of pairs. Below the centre three vertical runs share the spine: the feed from the port to the centre, the centre's branch down to the lower half, and the foot's return. Each has a column of its own, two microns apart, so that the lower half has the same neighbours as the upper one: the feed and the centre at x = 101.17 um, the H's halves at 105.17 um, the foot's return at 99.17 um, and the taps on the centre line. Each column holds both ends of its nets, so that every run is straight, and the centre's wire runs east to the H's column and west to the return, so that neither half's branch passes the return's. The halves, and the four taps, are moved to one x after legalisation.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Cell
     - Type
     - Height (um)
     - Drives
   * - ``clk_root``
     - BUFx16f (SLVT)
     - 1
     - about 119 um across to the feed's column and up to the middle repeater
   * - ``clk_trunk_middle``
     - BUFx16f (SLVT)
     - halfway along the wire from the root to the centre (101.2 in the present layout)
     - about 119 um to the centre
   * - ``clk_trunk_centre``
     - BUFx16f (SLVT)
     - 219.2, between rows 1 and 2
     - 104 um to each half, and the foot's return beside it
   * - ``clk_trunk_lower``, ``clk_trunk_upper``
     - BUFx16f (SLVT)
     - 115.5 and 322.9
     - 52 um to the taps of two rows
   * - ``clk_tap_row0``, ``clk_tap_row1``
     - BUFx12f (SLVT)
     - 63.66, 167.34
     - 15.6 um of M6 to each bank pin of the pair, and the row's spine group beside the tap
   * - ``clk_tap_row2``, ``clk_tap_row3``
     - BUFx16f (SLVT)
     - 271.02, 374.70
     - the same; the larger inputs load the upper half as the lower spine's wiring loads the lower half (below)

Every bank pin therefore lies about 405 um of wire and five buffers from the port, and both banks of a mirrored pair see the same wire from the same tap. The trunk and taps route on M6 and M7 at the layers' 32 nm width and six times their spacing (rule ``clock_trunk``), ahead of the signal nets in detailed routing. Below the centre the spine carries the upper rows' buses and its own nets down to the foot. At twice the spacing those nets took the tracks beside the trunk there, 5.6 fF of coupling on the lower half's net against 0.1 fF on the upper half's; at six times it is 1.2 fF. The M6 wires that cross the lower half's run, about 140 against about 20 over the upper half's, still add about 3.7 fF to its net, and the upper rows' BUFx16f taps balance that load (run record Back-invalidation rate and clock figures). The kit allows no width between 32 and 160 nm on these layers and wants every via as wide as its wire, so a wider rule is not drawable. The trunk's eleven cells are SLVT, because each picosecond on the trunk is insertion of every register. The clock stage places these cells from the floorplan by query (the port, the bank pins and the foot's edge) and makes them untouchable for the later repairs.

Register groups
---------------

The top's registers and clock gates form five groups, each with a root buffer (BUFx16f).

* The foot's group hangs on the centre node through two return repeaters, the first beside the centre and the second at y = 115.5 um. Both halves of the H then see the same load, and the foot shares the root, the middle repeater and the centre with every bank, which the timer credits back on every crossing between the foot and a bank. Its root stands at the centroid of the foot's clock pins.
* Each spine group, the registers nearest one row, hangs on that row's tap, so that a pair's ring node and counters share the whole trunk with the pair. Its root and the delay buffers ahead of it stand beside the tap, so every tap drives the same load.

The builder makes only the levels below the group roots, with the clock gates and their copies, and the ``ring_clk`` tree, under the limits of release 1.0 (30 ps of skew, 60 ps of slew). A chain of delay buffers then goes ahead of each group root. The group's offsets from the banks' registers at SS and FF are measured without delay and with one buffer of each kind (BUFx4, BUFx2 and BUFx2 in SLVT), and the chain of up to ten BUFx4 and three of each BUFx2 whose predicted larger offset of the two corners is smallest is built. The banks' registers count at each bank pin's arrival plus the bank view's mean arrival at that corner. A group's tree scales from SS to FF differently from the bank's, so the two corners' offsets cannot both reach zero, and the rule splits the difference.

Expected figures
----------------

At SS, a BUFx16f (SLVT) that drives 104 to 117 um of M7 and the next buffer's input takes about 27 ps, and the wire about 15 ps at 32 nm width. The root adds 26 ps from the port at 20 ps of input slew. The halves are then reached at about 150 ps and the bank pins at about 180 ps on the placement's estimates. Routing added 27 ps to the trunk of a first build, so we expect the pins at about 205 ps at SS and, with cells at about 0.63 of their SS delay, 135 ps at FF. The banks' registers are then clocked at 205 + 257 = 462 ps at SS and 135 + 159 = 294 ps at FF. The slew at the repeater inputs is about 55 ps at SS, set by the wire.

Below a group root the builder's levels take about 130 ps at SS, four to six levels under the gates. The foot's root is reached at about 175 ps and needs about 462 - 175 - 130 = 157 ps of delay buffers, five or six. A spine group's root is reached at about 205 ps and needs about 130 ps. The foot's registers then have about 14 levels from the port, and a bank's registers 5 levels in the top and 8 to 10 in the bank.

The eight bank pins see the same wire, cells and loads, so their arrivals differ only by legalisation and routing. A BUFx4 scales from SS to FF by about 0.54 and the bank's tree by 159/257 = 0.62, so a chain that meets SS exactly leaves the group about 10 ps early at FF. The choice of chain splits that, and we expect each group within about 12 ps of the banks at both corners. In ``shift`` the same tree runs at 100 MHz, and the scan paths between groups see the same offsets as functional paths, which hold repair pads.

Balanced, the foot's registers no longer come 38 ps (FF) after the banks', which the input hold figures of the first rebudget contained. The top's repair stages time each bank through its min-side budget view, so they pad the bank inputs to the budgets, and ``make bank-budgets`` proves it on flat timing.

The bank's own tree, 257 ps of the 462, is the larger share, and it is taken up below. Its new tree balances every hub to the latest, whose blended arrival the bank's clock stage aims at 196 ps, which is 184 to 203 ps at SS for the FF to SS ratios of its parts. With about 195 ps behind the pin at SS and 125 ps at FF, the banks' registers are expected at 205 + 195 = 400 ps at SS and 135 + 125 = 260 ps at FF, and each group needs about 60 ps less delay, one or two buffers.

We set the targets from this derivation, with both trees.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (flat timing of the final layouts)
     - Release 1.0
     - Expected
     - Target
   * - Mean insertion of all 36,113 registers at SS
     - 538.9 ps
     - 400 ps
     - 410 ps or less
   * - Spine's and foot's mean less the banks' mean, at SS and at FF
     - +63 ps (spine, SS)
     - within 12 ps
     - within 15 ps
   * - Spread of the eight bank pins' arrival at SS
     - 4.6 ps
     - under 1 ps
     - 2 ps or less
   * - Slew at the trunk's repeater inputs at SS
     - (no trunk)
     - 55 ps
     - 60 ps or less
   * - Skew of the registers inside a bank at SS
     - 15.9 ps
     - under 25 ps
     - 25 ps or less

The clock's power and the hold cells are measured rather than targeted.

``ring_clk`` keeps the builder's tree. Its 785 registers sit in the ring nodes along the spine, its paths have 10 ns, and every crossing to ``clk`` is bounded with ``-ignore_clock_latency``, so its insertion moves no check. At 100 MHz its tree draws an eighth of the power that ``clk`` draws for the same capacitance.

Bank
----

In release 1.0 the bank's registers came 256.9 ps at SS behind its clock pin, which is on the east edge at y = 18.3 um. The SRAM column closes M1 to M4 from the south edge up to y = 84.3 um, and the bank routes only up to M5, which runs north and south, so no clock wire crosses the column. The 1,056 registers in the compare channel between the SRAMs can be reached only from the strip north of the column, about 125 um of wire from the pin. The builder branched first at the top of the channel, 74 ps after the pin, through two buffers of fanout 1. It then fed the 2,170 registers of the east part, near the pin, back from there through levels of fanout 1.3 to 3.4, and reached 31 cells only at 188 ps. Below that the tree was sound: a leaf buffer drives about 20 copies of the clock gates over 20 to 55 um, and leaf to register takes 75 to 80 ps.

The bank therefore keeps the lower levels of the builder's tree (leaves of up to 30 sinks within 40 um, and the gate copies) and replaces its upper levels from the floorplan. The cut is made at the first level, walking down from the pin, that holds a gate or a register. In the release build that took out 15 of the builder's buffers and left 36 branches, most of them leaf buffers and a few with a level of the builder above their leaves.

* A root (BUFx16f) at the clock pin.
* An east trunk buffer at the centroid of the east part's hubs, fed by the root.
* Hubs of at most six leaves, halved across their longer side. The east part's hubs hang on the trunk, and those of the channel stand at its mouth, 1 um above the column, on the root with those of the north strip.
* The new nets take the builder's rule for its upper levels (double spacing).
* Hubs, leaves and gates are sized one step at a time, for at most four rounds, kept only where the step helps, aiming the mean arrival under each hub within 3 ps of that under the latest hub. The arrival is the SS late arrival averaged with the FF early one scaled by 1.55, close to the ratio of the two corners' latencies (1.53 to 1.69, with or without the derates), because the channel's delay is mostly wire and the east part's mostly cells. A balance at SS alone left the east part early at FF, and its output ports then needed hold cells that cost 40 ps of setup. The blend bounds neither corner by itself, so the register skew at both corners is what judges it (target 25 ps).
* The SRAMs hang on the register tree as before. The tree is not evened out again afterwards, since rounds that narrow the SRAMs' 30 ps lag spread the registers by about 10 ps more.
* Since release 2.0, once the SRAMs and spare flops hang on the tree, every cell from the hubs down to the gate copies tries each of its sizes and keeps the one that brings its registers nearest the bank's mean, taking the larger of the two corners' misses, for up to three passes. The hub balance alone left the builder's leaves and gate copies up to 30 ps apart under one hub, and the sizes are not ordered by delay, so every size is timed.

The channel then sets the latency: 125 um of wire to its mouth, up to 85 um down it, and 75 to 80 ps from leaf to register, about 185 to 200 ps at SS once every hub is balanced to the latest. The registers under different east hubs now share only the root and the trunk, about 45 ps, where they shared up to 188 ps before, which costs a path between them up to 14 ps of SS setup and 9 ps of FF hold in clock reconvergence pessimism. The SRAMs' clock comes about 30 ps after the registers', which leaves the C stage about 0.90 ns instead of 0.93 ns (SRAM paths). The pins, the outline and the budgets stay as they are, and flat timing with ``make bank-budgets`` proves the bank against the top.

Timing budgets
==============

Ports of the top
----------------

Port budgets count from the mean clock arrival at the registers. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Outside
     - Inside
     - Inside path
   * - ``req<i>_valid``, ``req<i>_flit``, ``rsp<i>_ready``, ``rst_n``, ``scan_en``, ``scan_in``
     - 440 ps in
     - 770 ps
     - Pin to a foot register within about 40 um
   * - ``req<i>_ready``, ``rsp<i>_valid``, ``rsp<i>_flit``, ``scan_out``
     - 500 ps out
     - 710 ps
     - Output register or AND gate at the pin
   * - ``binv_ready``, ``binv_valid``, ``binv_flit``
     - 625 ps both
     - 585 ps
     - The snoop generator sits farther. Registers at the pins.
   * - Ring ports
     - 5 ns both
     - 4.96 ns
     - Up to 460 um along the spine to node 0 at the foot
   * - Every port in ``shift``
     - 5 ns both
     - 4.96 ns
     -

The inside figure is the 1.25 ns period less the outside delay and the 40 ps setup uncertainty. The one combinational port-to-port path is ``rst_n`` to ``req<i>_ready``, with 1250 - 440 - 500 - 40 = 270 ps for the input buffer, one AND gate, the output buffer and the wires between the pins. At the SS corner that is about 100 ps of cells, so ``rst_n`` sits beside the ready pins and the gates sit at the pins.

Bank boundary
-------------

Every bank port is registered at both ends, so each crossing is one register-to-register wire. The first budget gave the top 850 ps of outside delay on every port in both directions, with minimum delays of 0, and left the bank 1250 - 850 - 40 = 360 ps between its pin and its own register. The longest wire runs from the foot to the top row, about 420 um on M7, with an Elmore delay of about 160 ps unbuffered at the kit's 12.5 ohm/um and 0.147 fF/um. The budgets hold in both placements, because MY keeps the order of the pins along the edge and both placements face the spine.

We rebudgeted once from flat timing of the routed top with all eight banks and their extracted parasitics (``make flat-timing``, recorded in the run record Rebuild and bank port rebudget). For each bank pin, that run measures the delay outside the bank as the bank's own constraints count it, from the mean clock arrival at that bank's registers. For an input this is the arrival at the first cell inside the bank, and for an output the period less the required time at the last cell inside the bank and the setup uncertainty. The hold figure of an output is the required time less that mean and the hold uncertainty, negated. The worst path through each pin gives the figure, and the largest setup figure and the smallest hold figure are taken over all eight instances, four placed R0 and four MY.

A first rebudget took the largest setup figure of the first top plus 50 ps. The bank and the top were then rebuilt on it, and the second top's own side of the response outputs had grown by 93 ps, to 880 ps against a budget of 850. The top's flow sees only the end-to-end slack through the bank's timing view, so its side of a crossing moves whenever the bank leaves it room. The budgets were therefore set from both builds, with more margin:

* Maximum: the largest setup figure at SS of either top plus 100 ps, rounded up to 25 ps.
* Minimum: the smallest hold figure at either corner of either top less 25 ps, rounded down to 5 ps. The 25 ps covers the few picoseconds by which hold inside a bank reads worse flat than alone.

.. list-table:: Delays outside the bank and the budgets that follow (ps)
   :header-rows: 1
   :widths: 30 17 17 12 24

   * - Ports
     - Setup at SS, first top, R0 / MY
     - Setup at SS, second top, R0 / MY
     - Hold, smallest
     - Budget, min to max
   * - ``rst_n`` (in)
     - 725.1 / 768.3
     - 704.0 / 748.3
     - 79.9
     - 50 to 875
   * - ``req_valid``, ``req_data`` (in)
     - 628.4 / 619.7
     - 637.5 / 617.5
     - 76.9
     - 50 to 750
   * - ``rsp_credit``, ``binv_credit`` (in)
     - 542.2 / 501.4
     - 553.2 / 543.1
     - 71.4
     - 45 to 675
   * - ``req_credit`` (out)
     - 388.0 / 447.8
     - 403.4 / 378.9
     - 39.1
     - 10 to 550
   * - ``rsp_valid``, ``rsp_data`` (out)
     - 786.8 / 721.3
     - 806.1 / 880.0
     - 13.4
     - -15 to 1000
   * - ``binv_valid``, ``binv_data`` (out)
     - 713.1 / 685.2
     - 758.5 / 758.3
     - -0.9
     - -30 to 875
   * - ``clear_done``, ``events`` (out)
     - 384.8 / 353.7
     - 382.0 / 352.0
     - -24.4
     - -50 to 500
   * - ``scan_in`` (in, shift)
     - 5128.4 / 238.9
     - 5121.7 / 247.0
     - 16.6
     - -10 to 5250
   * - ``scan_out`` (out, shift)
     - 199.6 / 5335.3
     - 289.5 / 5327.1
     - 50.6
     - 25 to 5450

Each interface is budgeted by its worst bus, so, for example, ``req_valid`` shares the budget that ``req_data`` needs. The large scan figures belong to bank 0, whose chains start at the top's scan inputs with their 5 ns input delay, and to bank 7, whose chains end at the top's scan outputs. In ``shift`` the data ports keep 5 ns outside for setup and the minimum delays of ``func``, because the clock tree is the same. ``scripts/check_budgets`` holds every flat figure to these budgets after each build of the top.

Two results of the rebudget matter most. The bank's inputs now have 335 to 535 ps inside instead of 360, and its outputs 210 to 710 ps. The status, response and back-invalidation outputs have negative minimum delays. The wires to the event counters and the foot's registers are short, and those registers are clocked later than the bank's, so the bank must hold those outputs past the edge, which a minimum delay of 0 did not ask of it.

Both sides of a crossing
------------------------

The budgets bind the top as well as the bank. From the clock tree on, the top's flow times each bank through a budget view instead of the bank's own view. ``flow/budget_view.py`` writes one per corner and mode, with a max and a min side, and keeps every pin, load and clock tree arc of the bank's view. It moves each port arc so that, at 20 ps of slew and the 10 fF load of the bank's own sign-off, the arc takes exactly the bank's share of the window. For an output the late arrival at the pin is the mean register arrival R inside the bank plus 1250 - maximum - 40 ps and the early arrival R + 10 ps - minimum. For an input the setup check sits at 1250 - 40 - R - maximum and the hold check at R + minimum - 10 ps. The top's derates are divided out of the delays. R comes from the bank's own view session at that corner, with 20 ps of slew on the clock, as the top's tree delivers it. The functional mode budgets the data ports and the shift mode the scan ports, as flat timing judges them. A top that closes on these views keeps its share of every crossing in both orientations, whatever room the bank leaves it, and flat timing with ``make bank-budgets`` remains the proof.

The same stages count the top's own port budgets from the mean clock arrival at all 36,113 flops of the block, the 29,824 inside the banks included, as flat timing and the chip do. The banks' flops are clocked 10 to 40 ps before the spine's, so this mean lies before the one that ``at_mean_arrival`` finds among the spine's flops alone, which the committed constraints and sign-off use. The repair stages read a copy of the constraints in which ``whole_block_arrival`` gives the reference: the tree or flop pin nearest that mean at SS for the maximum delays and at FF for the minimum delays, since no single pin is near it at both corners. The final stage and sign-off then check the committed constraints.

Hold targets
------------

The flow's timing agrees with sign-off's on every register path to about 1 ps once it reads the parasitics the way sign-off extracts them, which the ECO stage and the final reports do (run record Closure under the frozen outline). The router's own extraction read about 13% more wire capacitance and hold up to 9 ps too high. The hold targets are therefore set on sign-off's parasitics, and the earlier stages only come close:

* Bank: 6 ps in the ECO stage, the few picoseconds by which flat timing may read hold inside a bank worse than the bank alone. The clock tree and global route stages keep 8 ps on their estimates.
* Top: 2 ps against sign-off's constraints, and 7 ps against the whole-block reference, because flat timing, whose reference is a flop inside a bank, read input hold about 3 ps below the flow's nearest pin. The clock tree and global route stages keep 12 ps, the 9 ps of the router's reading and a few more.
* The port-to-port paths from ``rst_n`` to ``req<i>_ready`` have a hold check of their own, which at FF needs about 40 ps between the early and the late arrival at the reference and the 10 ps of uncertainty. They get that delay and no more, after their register branches have been split off, so that hold repair pads the branches alone.

SRAM paths
----------

The C stage starts from the SRAM outputs, 0.240 ns after the clock with the derate, and ends at the C register, which leaves about 0.93 ns for the compare of eight pointers and low tags and the hit and free-way choice. The SRAMs are clocked about 30 ps after the bank's registers (Clock distribution, Bank), which leaves about 0.90 ns. The M stage ends at the SRAM address and at the prefix-table allocation, and its 21-bit match over 64 entries, the lowest-free search and the allocation in one cycle form the bank's hardest path. Both rest on the typical-only SRAM view and are estimates until the first placed timing.

Threshold voltages
------------------

At 800 MHz synthesis mapped to RVT cells, and at 1.111 ns it takes LVT and SLVT cells where its estimate needs them (Speed grade (release 2.0)). Timing repair may use LVT cells freely and SLVT cells up to the specification's limit of 25% of the cells at each level, about 6,000 in a bank and 3,750 in the top's own logic. The share is checked by a script of our own at each level.

Latency
=======

Latency is defined in Mayville-SF interface (Measured figures). It is budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - Ingress register
   * - 2
     - Arbitration into the bank's crossbar register at the foot
   * - 3
     - Wire to the bank's queue register
   * - 4 to 6
     - M, C, U
   * - 7
     - Wire to the foot's response buffer
   * - 8
     - Port arbitration into the response register

That is 8 of the 12 cycles allowed, the same for every bank since every bank bus is one register stage each way whatever its length. A request that starts a prefix walk has the same latency, because its response does not wait for the walk. An extra register at either end of the boundary costs one cycle each and stays within the margin of four. The testbench run ``latency`` measures it for every bank.

Throughput
==========

The specification asks for at least 2.5 lookups per cycle under address-uniform traffic with half the requests writing. A bank serves a lookup in one SRAM cycle and a write in two, so with half writing it averages 1.5 cycles per request, 0.67 requests per cycle, and eight banks could take 5.3. The four ports limit the block to 4. Head-of-line blocking at the four ingress buffers, the bank queues and the foot response buffers takes it lower. A cycle model of four two-entry ingress buffers, eight four-entry bank queues, foot response buffers, a four-cycle credit loop and half the requests writing gives about 3.1 lookups per cycle. With one-entry foot response buffers it falls to about 2.1, so the foot has four entries per bank.

The credit loops set how much of this survives. With four credits and a round trip of L cycles a bank can take at most 4/L requests per cycle. The request crossbar and the bank's response and back-invalidation queues spend a returned credit in the cycle it arrives, so that their counters add no cycle to the loop. The two loops of four credits are four cycles each, so a bank can take and answer one request per cycle in a burst. A loop of five cycles would hold a bank to 0.8 lookups per cycle, below the specification's one.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Loop
     - Credits
     - Registers from a send to the next send on the returned credit
   * - Request
     - 4
     - the foot's crossbar output register, the bank's input register, the bank's credit register, the foot's credit register
   * - Response
     - 4
     - the bank's output register, the foot buffer, a port's output register with the foot's credit register, the bank's credit input register
   * - Back-invalidation
     - 4
     - the bank's output register, the foot's message register, the ``binv`` output register, the foot's credit register at the transfer, the bank's credit input register

The back-invalidation loop is five cycles for four credits, so a bank can send four messages every five cycles when nothing else holds them. A write that victimizes a way sends one message, which also waits at the foot for its own write's response to be transferred: the message crosses the boundary in the cycle after the response, the response is transferred two cycles later, and the message is offered two cycles after that. Each such message is then about seven cycles from its push to its returned credit, and four credits carry one every 1.75 cycles, more than the one every two cycles that such writes need. The bank's queue keeps the sets of six messages, because a message's set stays in it from its push in U to its credit, about seven cycles, and the head enters M only while the queue has room for every fill in C and U as well. It keeps the whole message only until it is sent, and three such entries are enough, since a message is sent in the cycle after its push unless an earlier response still waits in the response queue. ``make check-rate`` measures it: every bank, filled and then fed writes of new lines from one port and from four, serves 0.500 writes per cycle and sends 0.500 back-invalidations per cycle.

A request to a set whose back-invalidation the port has not yet accepted waits, with the requests behind it (Mayville-SF interface, Back-invalidations). With uniform sets such a request comes about once in 70 writes and costs up to seven cycles, so the same writes at uniform sets take 0.440 to 0.500 per cycle; ``make check-rate`` prints that rate beside the bounded one, which draws sets that do not recur within eight requests.

We read "address-uniform" as uniform over banks, sets and low tags, with the high tags that a prefix-compressed filter is built for, drawn from a pool of at most ``PREFIX_ENTRIES`` - 1 values. With 21 uniform high-tag bits every fill would need a new prefix, the table would be full after 64 fills, and every later allocation would cost a walk of about 512 cycles, about 0.06 lookups per cycle (see Mayville-SF design review, DR-7). The workload that measures throughput draws bank, set and low tag uniformly and the high tag from such a pool, and keeps the tracked lines under half of the 16,384 by evicting lines it holds, so that walks do not occur after warm-up and way victims are rare. The run prints the pool size beside the figure. It then repeats the traffic with a pool larger than the table and prints the cost of walks as a second figure, which stands beside the target and not in its place.

Protocol models
===============

Tracking cluster presence is the block's main job, so the message protocol and the bank pipeline are checked by two small Murphi models, described with their runs in Mayville-SF protocol models. The message model checks that every cached copy stays covered, as defined in Mayville-SF interface (Back-invalidations), and that everything in flight drains. The pipeline model steps one bank cycle by cycle against a one-at-a-time reference.

Neither model found a fault in the bank's design. Mayville-SF design review lists what they found as M-1 to M-4:

* The filter's ordering rules hold only together with duties of the snoop generator and the home node, stated in Mayville-SF integration notes (Neighbours).
* The coverage rule of the first plan was too narrow.
* A walker that waits for queue room for a whole set can stop for good (see Bank pipeline).

Each counterexample is a sequence of the testbench's ``cases`` run.

Spare cells and revision
========================

Release 1.2 adds spare cells to both levels and a revision field that a metal-only change can set, so that a change found after the base layers are fixed costs only metal masks. The function is unchanged. This section was reviewed for changes that the mix cannot make, spares that the flow disturbs and spare flops in ``shift`` (Mayville-SF design review, SP-1 to SP-6).

Changes we expect
-----------------

The changes that such a block needs after tape-out are in its control, rarely in its data paths. We looked for the places where a wrong decision costs a few gates or one state bit:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level and logic
     - Likely change
     - Where it sits
   * - Foot handshakes and credits (``sf_ingress``, ``sf_req_xbar``, ``sf_rsp_xbar``, ``sf_binv_arb``)
     - A credit limit one lower, a ready term, an arbiter that skips a bank
     - Across the foot, one slice per bank, 206 um wide and 45 um high
   * - Reset pipeline and configuration registers (``sf_reset``, ``sf_cfg_regs``)
     - A control bit with a new reset value, a gate on the all-done flag
     - Foot, under the spine
   * - Ring nodes (``sf_ring_node``)
     - A handshake term at a node, a command that a node drops
     - Spine, one node beside each bank pair
   * - Bank pipeline control (``sf_bank_pipe``, ``sf_way_select``)
     - An extra interlock term between M and U, another victim choice
     - Compare channel and east part
   * - Prefix-table control (``sf_prefix_table`` valid bits, counts, allocation)
     - A free-entry rule, the victim choice
     - East part, north of the presence SRAM
   * - Walker and queues (``sf_walker``, the three queues' pointers and counts)
     - A walk step, a queue's full level
     - East part and the north strip

The served logic of each level is named by register patterns in its spare stage (``flow/sf_bank/spares.tcl``, ``flow/snoop_filter/spares.tcl``), in groups by unit. Stored rows, prefixes, queue entries, flits in buffers, counter bits and the ring's byte registers are data and are left out. The bank has 1,146 served registers, the top 496.

A change that must be repeated in each of the prefix table's 64 entries, such as a reference count that saturates, needs some 450 gates and is out of reach of metal. So is any change of the data paths' width. Such changes need new base layers.

Mix
---

A change of this kind needs an inversion, a term added to an AND or OR (NAND, NOR, AOI, OAI), a choice between two signals (AO22 with a decoded select), an increment or compare bit (XOR, XNOR), a three-input decode and sometimes a new state bit. Each cluster therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - Inversions, a stronger output for a longer metal route
   * - ``BUFx2``
     - 1
     - Repeater on a long change net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - Terms of a condition
   * - ``AND2x2``, ``OR2x2``, ``NAND3x1``
     - 1, 1, 1
     - Terms without an inversion, a three-input decode
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1, 1, 1
     - A term added to an existing condition
   * - ``AO22x1``
     - 1
     - Two-way choice
   * - ``XOR2x1``, ``XNOR2x1``
     - 2, 2
     - Count and compare bits
   * - ``SDFHx1`` (scan flop)
     - 2, or 4 beside a ring node
     - New state bits, a new synchronizer at a ring node
   * - ``TIELOx1``
     - 1
     - The cluster's own tie cell

That is 19 gates and 2 flops behind one tie cell, 22 cells and 2.89 um². A ring node's cluster has two flops on ``clk`` and two on ``ring_clk``, 24 cells and 3.62 um², so that a synchronizer can be added in either direction. All are RVT, the bulk threshold of both levels, and none is of the ``xp`` or ``x1p`` strengths, which the top's flow bars, so one mix serves both levels. One cluster covers a change of the size in the table above, for example a credit limit of one bank with its compare or two interlock terms. Two clusters together hold the eight XOR and XNOR gates of an 8-bit set compare.

Count and placement
-------------------

The count follows from the demand of each unit and from the distance that a change's wires may run. Each group of served logic gets clusters by the changes it is likely to need:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Group and clusters
     - Reason
   * - ``sf_bank``
     - Pipeline 3, prefix-table control 2, walker 1, queues 2
     - Interlock and victim changes sit in the pipeline, and one pipeline cluster serves the C and U registers in the compare channel
   * - ``snoop_filter``
     - One for each of the five ring nodes, request crossbar 2, response crossbar 2, back-invalidation arbiter 1, ingress 1, reset and configuration 1
     - The request crossbar's credit counters, one for each bank, stand in one column, and a change of the credit limit takes about 25 gates over the eight banks

A metal-only change routes around fixed cells on the free tracks, and we allow it 25 um in the bank (about 5 fF and a few picoseconds at SS on M2 to M4, well inside the slack of the control paths) and 40 um at the top, whose served logic spans the foot's full width. The spare stage places the clusters after the first global placement, where the served registers stand:

#. In each group the clusters start at even steps through its registers along their longer spread and take ten rounds of moving to the mean of the registers nearest them, so they stand where the logic is densest.
#. Each cluster's cells stand in one row on the free slot nearest its centre, flops at both ends and the tie cell in the middle. Taps, macros, hard blockages and clusters placed before are avoided, and a cluster keeps 4 um from the bank's SRAMs and 2 um from the top's banks.
#. The reach of a served register is its distance, along x and y, to the nearest spare gate and to the nearest spare flop. While the farthest register is beyond the limit, a further cluster goes beside it with its group's clocks, up to eight.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Level
     - Clusters and cells
     - Largest reach, gate and flop (limit)
     - Served registers
   * - ``sf_bank``
     - 12 (8 for the groups, 4 for reach), 264 cells (2,112 in the eight banks)
     - 22.8 and 22.0 um (25 um)
     - 1,200, mean reach 8.2 and 8.6 um
   * - ``snoop_filter``
     - 14 (12 for the groups, 2 for reach), 322 cells
     - 38.6 and 37.9 um (40 um)
     - 525, mean reach 8.4 and 9.4 um

The reach clusters of the bank serve the prefix table's far entries and the bottom of the compare channel. At the top they serve the ring nodes' event counters, which spread along the spine beside their bank pairs.

Ties, outputs and the flow
--------------------------

Every input of a spare gate, and the D, SI and SE pins of a spare flop, is on its cluster's tie-low net. Outputs stay open, so no spare loads a net of the function. Every spare cell and tie net is untouchable from the spare stage on, and every spare cell is fixed in place (FIXED in the DEF), so that placement, legalization, repair, the tree builder, the ECO stage and filler insertion neither move, resize nor remove them. Repair and the ECO stage pass untouchable cells over, and fill takes only empty sites.

An untouchable flop stops the tree builder, so the spare flops never meet it. The clock tree stage (the bank's ``cts.tcl``, the top's ``clock.tcl``) takes their clock pins off the clock nets, as the bank does with its SRAMs, builds the trees, and then joins each spare flop to the nearest leaf net of its clock whose path from the port holds buffers alone. The flops stay untouchable and fixed throughout, and the stage lifts the flag only for the moment of each join. A first build that left the flops on the clock net for the builder gave the bank's tree 294 leaves under its hubs instead of about 30, because a few flops in corners of few registers hung on its upper levels, and the tree's root net then broke the slew limit by 177 ps.

The spare flops are clocked, each as an ordinary sink on a leaf, so a change that uses one needs no new clock wiring. A cluster's flops take its group's clock, and a ring node's cluster has two on each clock. The bank's 24 spare flops and the top's 46 (30 on ``clk``, 16 on ``ring_clk``) add about 0.5 fF each to their leaves.

Before they are used, spare flops capture their tied-low D at every edge in both modes. Their SE is tied low, so in ``shift`` they take D, not SI, and hold 0. They are on no chain, drive nothing and are not observed, so scan shift and capture ignore them. The project's scan checks count them apart.

Using a spare
-------------

A metal-only change cuts a spare's inputs off its tie net and joins them to the function's nets, and joins its output to the loads. A flop used as a new state bit is already on a leaf of its clock. It must also join a chain, because a used flop off the chains loads functional data in ``shift`` and holds an unknown value at capture, which makes every fault seen only through its output untestable. Its SE is joined to the nearest ``scan_en`` branch and it is put between two neighbouring flops of one chain: their SI link is cut, the earlier flop's QN goes to the spare's SI and the spare's QN to the later flop's SI. That chain then grows by one and inverts once more, which the test program must be told. The project's scan check counts a spare flop that it finds on a chain as a place of that chain.

Revision
--------

The low byte of the identification register at address 0x00 is the revision field (Mayville-SF interface, Registers). It reads 0x00 in release 1.2, so the register still reads 0x5346_0100. The RTL drives the field through ``sf_revision``, which holds one ``sf_revision_bit`` for each bit, each module in its own file. Synthesis keeps ``sf_revision_bit`` with its port, so the constant does not pass into the read logic and each bit leaves through a tie cell of its own, named after the bit (``u_cfg_regs.u_revision.gen_bit[3].u_bit._1_``). The top's spare stage puts a tie cell of the other value beside each one (``revision3_high``), with its output open, and fixes both. A metal-only change sets a bit by moving its net from one tie cell to the other.

Both equivalence proofs and the testbench cover the wrapper, and the spare check reads the value from the final netlist.

The bank has no revision of its own. No bank register is reachable from the ring and the bank's pins are frozen. A metal-only change of the bank is a change of the top's masks too, because the top's GDS contains the banks, so the top's revision counts changes of both levels.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``sf_bank``
     - ``snoop_filter``
   * - Spare cell area
     - 34.6 um², 0.40% of the die
     - 49.1 um² and 0.35 um² of added revision cells, 0.05% of the die
   * - Utilization
     - About 0.4 points on the frozen outline
     - Under 0.1 point
   * - Clock pins
     - 24 more on ``clk``
     - 30 more on ``clk``, 16 on ``ring_clk``
   * - Leakage at SS, from the Liberty views
     - 21 nW a cluster, 0.26 uW a bank
     - 0.35 uW
   * - Leakage and total power in the sign-off power runs
     - Run record Spare cells and revision
     - Run record Spare cells and revision

No cluster stands within 4 um of an SRAM, so the rows at the macro pins, where the SRAM-to-compare paths and the prefix table compete for room, lose nothing. Five bank clusters stand in the compare channel, because the C and U registers, the walker and the input queue's control sit there, and take 14.4 um² of its cell area. In the spine, which is 31.27 um wide between the bank columns, the five node clusters and three reach clusters take 3.6 um² each.

Ingress hold (release 1.3)
==========================

Chip integration asked for a way to stop new lookups at the four request ports without a reset, so that the home node can drain the block before its clock is gated or its configuration changes. The base layers of release 1.2 (``a0db4ce``) are fixed, so we make the change in metal only, with the spares, and release it as 1.3 with revision 0x01. The function is CONTROL bit 2, INGRESS_HOLD (Mayville-SF interface, Ingress hold). The plan was reviewed before the release run, with findings IH-1 to IH-10 in Mayville-SF design review, and the ECO stage was changed for one of them (IH-4).

RTL change
----------

The change is a patch of three files, applied by make to a copy of release 1.2's sources. ``sf_cfg_regs`` gains ``hold_q``, reset by the core reset like the rest of CONTROL and loaded from bit 2 of a CONTROL write, and returns it as read data bit 2. ``sf_reset`` takes ``ingress_hold`` into the ready term, so each ``req<i>_ready`` is ``skid_ready_q & ports_open_q & ~ingress_hold & rst_n``. The ingress logic takes its push from the port's own ready, so the port and the skid buffer behind it see the same signal. The revision's value becomes 0x01. Release 1.2's RTL, testbench and scripts are unchanged, so ``make`` still rebuilds and signs off release 1.2 first.

No tool computes a functional patch, so we synthesized the changed RTL with the project's own script and compared the two netlists cone by cone (``scripts/changed_cones``: each register input, clock-gate enable and output port, with the registers and ports behind it). Of 8,005 ends, 35 differ:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Ends
     - Count
     - Change
   * - ``u_cfg_regs.hold_q``
     - 1
     - New register, fed by the CONTROL write decode, write data bit 2 and the core reset
   * - ``req<i>_ready``
     - 4
     - Gain ``hold_q``
   * - Each port's ``head_valid_q``, ``skid_ready_q`` and both clock-gate enables
     - 16
     - Gain ``hold_q``, through the port's ready
   * - ``u_cfg_regs.event_q[11:8]`` (requests accepted)
     - 4
     - Gain ``hold_q``, through the port's ready
   * - ``u_node0.result_data_q[2]``
     - 1
     - Gains ``hold_q`` for a read of CONTROL
   * - ``u_node0.result_data_q[0]``
     - 1
     - Revision bit 0 from the tie-high cell
   * - Ring-node state and request-crossbar credits
     - 8
     - Restructured by synthesis with the same function, which the equivalence check of the final netlist against the changed synthesis confirms

Everything that gains ``hold_q`` other than the read data does so through the four ready terms. The change therefore needs one new state bit, its next-state logic, one gate in each ready term and a term in one read-data bit: eleven spare cells and the revision's tie cell.

Spares
------

The ECO stage (``flow/hold/change.tcl``) finds the release 1.2 nets by query from the registers around them. The counter-enable and clear registers of CONTROL hold the write decode, its inverse, the core reset and the CONTROL address match, and node 0's registers give write data bit 2, collect and the read flag. It takes cells from the cluster nearest each group's nets in the spare list and names no synthesis net. The ready gates go on each port's skid input of the existing three-input AND. Its ports-open input runs on M6 and M7 from the reset logic to the four gates, and its raw-reset input is the port-to-port path ``rst_n`` to ``req<i>_ready``, so both stay as they are. A port's gate is a NOR2 of skid not ready and hold, or an AND2 of skid ready and not hold, whichever spare is nearer its AND gate.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Cluster
     - Spare
     - Function
   * - 5 (request crossbar group, foot, beside CONTROL's registers)
     - ``flop1``
     - ``hold_q``, stored true with QN ``~hold``, on the free-running leaf ``clknet_leaf_31_clknet_foot_root``, which also clocks CONTROL
   * -
     - ``ao22_1``, ``nor2_1``
     - Next state ``~reset & (write ? data : hold)``
   * -
     - ``inv_1``
     - ``hold`` for the NOR2 gates
   * -
     - ``nand3_1``, ``inv_2``, ``oai21_1``
     - Read data bit 2: the old next value, or a read of CONTROL at collect with the bit set
   * -
     - ``nor2_2``
     - Port 3's ready gate
   * - 10 (ingress group, foot)
     - ``nor2_1``, ``nor2_2``, ``and2_1``
     - Ready gates of ports 0, 1 and 2 (the AND2 takes skid ready and ``~hold``)
   * - Revision cells
     - ``revision0_high``
     - Takes bit 0's net from ``u_cfg_regs.u_revision.gen_bit[0].u_bit._1_``, whose output is left open

The new wires, from the ECO stage of the working build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Net
     - Wire added
     - Note
   * - Ready gates of ports 0 to 3 to their AND gates
     - 21.1, 22.8, 22.4, 29.6 um
     - Within the plan's 40 um at the top
   * - ``hold`` and ``~hold``
     - 8.0 and 10.4 um
     -
   * - Hold flop's next state and choice
     - 2.8 and 3.4 um
     - Inside cluster 5
   * - Read data bit 2 (new D net, merge, select)
     - 15.4, 3.8, 0.6 um
     - To the result register of ring node 0 in the foot
   * - Existing nets that gain a pin
     - 0.3 to 19.3 um each
     - Write decode, data, reset, collect, read flag, address match, the skid outputs, scan enable, the chain link
   * - Existing nets that lose a pin
     - 5.7 to 16.5 um removed each
     - The skid inverters' old branches to the AND gates, and the cluster tie nets

The whole change adds about 255 um of wire and removes about 81 um, on 31 nets.

Scan
----

The hold flop must join a chain, since a used flop off the chains loads functional data in ``shift`` and hides the faults behind it. The stage puts it between the nearest pair of neighbouring ``clk`` flops of one chain: ``u_node0.settle_q[4]`` drives its SI and its QN drives ``u_node0.settle_q[5]``'s SI, and its SE joins ``settle_q[5]``'s scan enable. All three stand on the same leaf. That is chain 4, the spine's ``clk`` chain, which grows from 6,289 to 6,290 flops and, since every scan flop's QN inverts, changes from inverting to not inverting. The test program must be told both, so the hand-off of release 1.3 carries the chain list that the scan check traced.

Layers
------

Each changed layer is a mask. The router adds wire on M2 to M4 only (``ECO_LAYERS``), and a net that keeps pins keeps its wires. The stage removes the branches that served only a lost pin and lets the router add only the wires to new pins, with every other net held as fixed metal in its session. The masks that change are M1 to M4 and V1 to V3, where pins are joined and wires added, and M5 and V4, where four removed branches ran: the skid inverters' old branches to the AND gates of ports 0 and 1, the read-data net into ``result_data_q[2]`` and the CONTROL address match, which the router routes anew because it ran above M4. M6 to M9 and their vias, with the spine's bus, the clock trunk and the grid, do not change, and the change's sign-off configuration holds those layers frozen.

Timing of the new paths
-----------------------

From the ECO stage's final reports of the working build (``make hold-paths``), with the sign-off's parasitics and constraints. These are estimates, as is every figure that rests on the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Setup at SS, ps
     - Hold at FF, ps
     - Release 1.2
   * - Hold flop to ``req0_ready`` .. ``req3_ready``
     - 384.7, 396.1, 444.0, 373.5
     - 92.4, 90.1, 74.9, 95.7
     -
   * - Hold flop to the ingress and event registers
     - 647.8
     - 33.6
     -
   * - Hold flop to read data bit 2
     - 989.0
     - 36.4
     -
   * - Ring write (CONTROL decode and data) to the hold flop
     - 658.9
     - 64.8
     -
   * - Chain into and out of the hold flop (``shift``)
     - 9,820.3 and 9,798.5
     - 25.8 and 33.6
     -
   * - ``rst_n`` to ``req3_ready`` (the new term is not on it)
     - 58.2
     - 22.8
     - 59.9 and 23.5
   * - ``req2_flit[30]`` to port 2's ``skid_q[30]``
     - 557.8
     - 3.7
     - 558.2 and 4.0

The two existing paths lose a little although none of their wires changed. Their input and output budgets count from the register nearest the mean clock arrival, and with the hold flop clocked and loaded that register is another one, 0.4 ps later at FF and 0.8 ps earlier in the capture edge at SS. Port 3's AND gate also sees a slower slew on its new skid input, which slows its output edge by a few tenths of a picosecond. The sign-off's figures are in the run record Ingress hold.

Cost
----

Eleven spare cells of 346 and one revision cell are used. No cell is added, moved, resized or removed, and 31 nets are rerouted. The other 335 spares stay tied, 33 of them in clusters 5 and 10. Cluster 5 keeps 12 gates, its second flop and its tie cell, but no NOR2, NAND3, OAI21 or AO22. The masks that change are M1 to M5 and V1 to V4.

Speed grade (release 2.0)
=========================

Chip integration asks for a faster bin of the home node: the same block closed at 900 MHz at SS, 0.63 V and 100 C, with every other target of the 800 MHz part, on the same outlines. We build one layout of each level at the 900 MHz grade and sign it off twice, against the 800 MHz limits (the specification's targets) and against the grade's. The layout is new base layers, so release 1.3's function goes into the RTL (CONTROL bit 2 INGRESS_HOLD, revision 0x01, ID 0x5346_0101) and the spare stage and revision field are rebuilt on it. The plan was reviewed before the build, with findings SG-1 to SG-6 in Mayville-SF design review.

Grades in the constraints
-------------------------

Each level keeps one constraint text per mode. ``SF_GRADE`` (800 or 900) sets the ``clk`` period, 1250 or 1111 ps, and the text stops without it. The flow exports 900, and each sign-off configuration passes its grade in the mode's variables (``sf_bank`` and ``snoop_filter`` at 800, ``sf_bank_900`` and ``snoop_filter_900`` at 900). Budgets follow from the grade and are never edited apart:

* Top: the core ports' budgets are shares of the period, 35.2% in, 40% out and 50% on the back-invalidation port, rounded up to 0.1 ps (391.1, 444.4 and 555.5 ps at 900 MHz). Scan chain 5 shifts on ``ring_clk``, so its two ports take the same shares of that clock's 10 ns (3.52 and 4 ns), which both grades' limits accept. The clock crossings stay bounded to one core period.
* Bank: a table of maximum delays outside the bank for each grade, in the bank's constraints and in its two sign-off configurations (see Bank budgets at 900 MHz). The minimum delays do not depend on the period and are the same at both grades.
* The top's budget views of the bank (Both sides of a crossing) read the grade's bank configuration and period.

The flow closes at 1.111 ns only. The 800 MHz sign-off of the same layout then has 139 ps more on every register-to-register path. On the bank's port paths it has 14 to 89 ps more, because the 900 MHz budgets also cut the top's share, and no bank budget at 900 MHz leaves the bank more time inside than at 800 MHz, so the bank's 900 MHz closure covers both. ``scripts/check_grades`` (``make check-grades``) holds the two bank configurations to this rule and to equal minimum delays. Hold and the minimum delays are the same at both grades.

Trial at 1.111 ns
-----------------

We timed two trials at SS in ``func`` with scan flops, clock gates, 5% OCV (10% on the SRAMs) and 40 ps of setup uncertainty, grouped by path (``make sf_bank-histogram``, ``snoop_filter-histogram`` and ``flat-histogram``, which classify the worst path to each endpoint by its start and end).

* Release 1.3's own layouts, built for 800 MHz, timed at 1.111 ns: flat with propagated clocks on both final layouts, and each level alone on its placed database with ideal clocks.
* Release 1.3's RTL through the same flow with the period set to 1.111 ns, placed (each level alone) and routed (flat).

.. list-table:: Worst setup slack at SS by path group (ps), failing endpoints in brackets
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - 1.3 placed, bank
     - 1.3 placed, top
     - 1.3 routed, flat
     - Trial placed, bank
     - Trial placed, top
     - Trial routed, flat
   * - SRAM to compare
     - +85.8
     -
     - +23.3
     - +83.0
     -
     - +99.7
   * - Prefix loop
     - +37.8
     -
     - -8.9 (64)
     - +53.4
     -
     - +90.1
   * - Bank internal
     - +2.8
     -
     - -41.8 (280)
     - +59.0
     -
     - +70.4
   * - Bank ports
     - +70.2
     - +234.3
     - +147.4
     - +58.0
     - +264.9
     - +181.2
   * - Spine
     -
     - +56.2
     - +59.0
     -
     - +133.3
     - +129.3
   * - Port to port (``rst_n`` to ``req<i>_ready``)
     -
     - +46.6
     - +22.0
     -
     - +82.8
     - +46.5
   * - Other top ports
     -
     - +62.3
     - +78.7
     -
     - +76.0
     - +47.7

Release 1.3's layout misses 900 MHz by 41.8 ps on 344 endpoints, all inside the banks, and every failing path starts at a prefix-table count register. The 280 failing bank-internal ends are the fan-out of the one-cycle allocation. A zero count marks an entry open, the OR of the open entries (``entry_free``) decides ``allocate_fail`` and with it the pipeline's ``mode`` and queue pop, and the lowest open entry becomes ``match_index`` and the C stage's index. The 64 failing ends in the prefix table are the victim search's candidate registers, which take the count bits over two cycles by design. In bank 0 the worst path, from ``g_entry[8].count_q[0]`` to ``u_pipe.mode[1]``, has 1,036 ps of logic in 25 cells, most of them RVT ``xp33`` and ``xp5`` gates, and its launching register is clocked 60.6 ps after the capturing one, 33 ps after the common part of the tree is credited back. The 800 MHz flow had no reason to repair these paths beyond its 1.25 ns target. The bank placed alone, with ideal clocks and estimated wires, reads +37.8 ps on the prefix-table ends, so the tree and the routed wires cost about 47 ps there. Every other group has room at 1.111 ns.

Fixes
-----

We took the fixes in the order of their cost and stopped when every group had margin.

* Repair at the grade's period. Synthesis, placement, the clock tree, global route and the ECO stage all target 1.111 ns, so sizing and threshold voltage reach the allocation and search cones. That alone gives +53.4 ps (prefix table) and +59.0 ps (bank internal) at placement and +90.1 and +70.4 ps routed and flat. LVT is used freely and SLVT stays far under the 25% bar at each level (see Cost).
* Not needed: placement near the macro pins (SRAM to compare has +99.7 ps), and useful skew, which would need a proof of the next stage's slack.
* No RTL retiming. The allocation is the one-cycle match and allocation that the specification keeps, and a register in it would delay ``req_credit``, the response and the latency. The victim search could take a third cycle without a change at any port, at the cost of a longer walk, but the repair closes it.
* The failing paths close without a change of the bank's tree. Its register skew missed the plan's own target of 25 ps (34.7 ps at SS in the second build), so the bank's clock stage gained a sizing step for the cells below its hubs (Clock distribution, Bank), which brought it to 23.4 ps without borrowing from any path.

Bank budgets at 900 MHz
-----------------------

We rebudgeted once from flat timing of the trial's routed top at 900 MHz, by the rules of Bank boundary: the largest setup figure at SS in either placement plus 100 ps, rounded up to 25 ps, and the smallest hold figure at either corner less 25 ps, rounded down to 5 ps. The responses' maximum was then raised to 875 ps, so that no port has more time inside the bank at 900 MHz than at 800 MHz. Hold does not depend on the period, so the new minimum delays serve both grades. Against the old ones the inputs' minimums fall by 15 to 25 ps and the outputs' rise by 30 to 60 ps, which moves hold margin from the top to the bank's inputs. With the old minimums the trial's flat hold figures had only 3.7 to 14.5 ps to spare on the inputs, against the rule's 25 ps.

.. list-table:: Bank budgets at 900 MHz (ps)
   :header-rows: 1
   :widths: 30 14 14 10 12 10 10

   * - Ports
     - Setup at SS, R0
     - Setup at SS, MY
     - Hold, smallest
     - Budget, min to max
     - Inside, 900
     - Inside, 800
   * - ``rst_n`` (in)
     - 647.0
     - 646.2
     - 58.5
     - 30 to 750
     - 321
     - 335
   * - ``req_valid``, ``req_data`` (in)
     - 519.7
     - 531.5
     - 53.7
     - 25 to 650
     - 421
     - 460
   * - ``rsp_credit``, ``binv_credit`` (in)
     - 450.7
     - 417.0
     - 59.5
     - 30 to 575
     - 496
     - 535
   * - ``req_credit`` (out)
     - 361.5
     - 353.7
     - 98.9
     - 70 to 475
     - 596
     - 660
   * - ``rsp_valid``, ``rsp_data`` (out)
     - 744.9
     - 728.2
     - 42.8
     - 15 to 875
     - 196
     - 210
   * - ``binv_valid``, ``binv_data`` (out)
     - 659.5
     - 606.7
     - 32.1
     - 5 to 775
     - 296
     - 335
   * - ``clear_done``, ``events`` (out)
     - 345.4
     - 345.9
     - 26.9
     - 0 to 450
     - 621
     - 710

Inside is the period less the budget and the 40 ps of uncertainty. In ``shift`` the maximums stay those of 800 MHz, since scan shift stays at 10 ns, and the scan ports' minimums follow the same rule (``scan_in`` -15 ps from a smallest hold figure of 13.3 ps, ``scan_out`` 55 ps from 81.8 ps). ``make flat-900`` holds every flat figure to these budgets and ``make flat-800`` to those of 800 MHz, in both placements.

The one port-to-port path, ``rst_n`` to ``req<i>_ready``, has 1111 - 391.1 - 444.4 - 40 = 235.5 ps inside the block at 900 MHz, against 270 ps at 800 MHz. The path is one AND gate between two buffers beside the pins and read +46.5 ps flat in the trial, so it keeps its placement.

Cost
----

The estimates below were set against the trial's layouts before the build, and the figures in brackets are those of the build that was released (run record Speed grade).

* Cells and thresholds: sizing at 1.111 ns adds a few hundred cells at each level and the repair takes LVT and some SLVT cells on the critical cones (bank 18,512 routed cells with 495 LVT and 191 SLVT, 1.0%; top 35,275 with 2,680 LVT and 2,439 SLVT, 6.9%; release 1.3 had 0.9% and 5.2%). Both levels stay far under the 25% bar, which each level's own check holds.
* Power: dynamic power scales with the clock, so the block's 153 mW at 800 MHz becomes about 170 mW at 900 MHz (171.6 mW). The added LVT and SLVT cells leak more, but leakage is 0.4 mW in a bank and 0.04 mW in the top's own cells, so they change the total by well under 1%.
* Drop: each level's drop grows with its power, about 12%. The bank's share is 0.6% (0.452% at 900 MHz) and the top's 1.4%, which holds both the top alone (0.391%) and the top's own cells in the combined run, the larger figure (1.131%). The combined drop rises from 1.11% to about 1.25% of VDD (1.242%), against 2%.
* Hold: the minimum delays change with the rebudget and the faster netlist shortens some minimum paths, so hold cells rise a little (bank 416 to 530, top 1,906 to 1,923).
* Area: both outlines are unchanged, and utilization after placement stays within 0.1% (bank 61.19%, top 78.80%).
* Clock: the tree does not depend on the grade. The bank's new sizing step evens its registers (register skew 23.4 ps at SS) and moves their mean by -1.9 ps.

Derivative W256 (release 2.1)
=============================

The derivative holds each bank's row of 256 bits in one ``fakeram7_256x256`` of the kit instead of two ``fakeram_256x64`` and one ``fakeram_256x128``, so the block has 8 SRAMs to test and repair instead of 24. The three macros already share enable, write and address and are written as whole rows, so the pipeline, the function, the ID (0x5346_0101) and every port's cycle behaviour stay as they are. The derivative bank takes the base bank's place under release 2.0's top without a change of the top: its abstract must be the base bank's. Release 2.0's product stays in the tree, keeps building and stays signed off. The plan was reviewed on its draft and the first working build, before the release build, with findings DW-1 to DW-11 in Mayville-SF design review.

Products
--------

One flow builds two products. ``SF_PRODUCT`` (``base`` or ``w256``) names the levels, the bank's SRAMs and its define, and every stage script of the bank serves both levels and finds its macros by query.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Product
     - Level
     - Sign-off at 800 / 900 MHz
     - Built by
   * - base
     - ``sf_bank``
     - ``sf_bank``, ``sf_bank_900``
     - ``make sf_bank-final``
   * - base
     - ``snoop_filter``
     - ``snoop_filter``, ``snoop_filter_900``
     - ``make snoop_filter-final``
   * - w256
     - ``sf_bank_w256``
     - ``sf_bank_w256``, ``sf_bank_w256_900``
     - ``make sf_bank_w256-final``
   * - w256
     - ``snoop_filter_w256``
     - ``snoop_filter_w256``, ``snoop_filter_w256_900``
     - ``make snoop_filter_w256-final``

The module names stay ``sf_bank`` and ``snoop_filter``, so the derivative's views carry the base names, and the levels differ only in their build folders and hand-off folders (``build/handoff/sf_bank_w256`` and ``build/handoff/snoop_filter_w256``).

RTL and testbench
-----------------

``sf_sram_256x256`` wraps the macro. With ``SF_BANK_W256`` defined, ``sf_bank`` instantiates it as ``u_row`` in place of ``u_tag_lo``, ``u_tag_hi`` and ``u_presence``, with write and read data ``{presence, tag}``: bits 63 to 0 hold the tag halves of ways 0 to 3, bits 127 to 64 those of ways 4 to 7, and bits 255 to 128 the eight presence vectors. Without the define the preprocessor gives release 2.0's text, and synthesis of the base bank reads the wrapper file only when the module is instantiated, so the base netlists do not change.

The testbench is release 1.3's, unchanged. The derivative runs it with the define and with ``tb/macros/fakeram7_256x256.sv``, a behavioural model written from the macro's pins and the other two models' behaviour. The locked bench compiles every ``tb/macros/fakeram_*.sv``, which does not match the new model's name, and every file in ``rtl/``, where the new wrapper is never instantiated without the define. The derivative's design descriptions set the define at the design and at the bench, and sign-off's build logs show ``-DSF_BANK_W256`` and the new model in the derivative's runs and neither in the base runs. The testbench's own make targets build the base design only, so ``make w256-bench`` stops with a message. The derivative's bench evidence is sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` checks in its configurations (and in CI) and the own latency check of ``make w256-checks``, which builds its bench with the define and the new model.

Bank floorplan
--------------

The macro is 33.25 x 84.0 um (2,793 um² against 2,809 um² for the three), with all 523 signal pins on its west long edge on M4. From the south end of that edge, ``rd_out`` takes 0.05 to 36.77 um (the tag bits up to 18.34 um), ``wd_in`` 39.74 to 76.46 um, the address 79.44 to 80.45 um, and ``we_in``, ``ce_in`` and ``clk`` 83.42 to 83.71 um. The data pins stand 0.144 um apart, one pin on every third M4 track.

* The macro stands flush in the south-west corner, where the base bank has its tag stack, mirrored (MY) so that its pin edge faces east at x = 33.25 um, toward the logic and the port edge. It is never rotated, since its pins are on M4 and must stay on the horizontal M4 tracks.
* The same 1.08 um keep-out surrounds it, and the strip of rows above it is 99.630 - 84.0 - 1.08 = 14.55 um, over the 14 um that gets taps.
* East of the keep-out a region 53.2 um wide and the full height of the bank holds all of the logic. It takes the role of the base bank's compare channel and east region together. The ports stay on the east edge in their order.
* The outline stays 87.534 x 99.630 um. The derivative's synthesized cells and macro fill 55.86% of it at the floorplan (56.21% in the base bank), under the floorplan's stop at 56.5%.

Escape under the M5 ceiling
---------------------------

The bank routes on M2 to M5, and the macro blocks M1 to M4 under it, so every pin escapes east on its own M4 track and turns onto M5, which runs north and south. At 0.144 um a pin takes one M4 track in three, and the two free tracks between pins carry the escapes of the nearer cells. The 512 data pins span 76 um of edge, so each pin has 0.149 um of edge on average, against about 0.33 um at the base bank's presence SRAM, whose 256 data pins face the 20 um channel from the other side. The vertical demand lands on M5 within about 10 um of the edge, where the way compare and the row merge gather 256 bits each.

* M5 beside the edge carries the M5 supply straps at 5.4 um pitch, which take 8% of its tracks.
* The trial below measures the escape: global-route overflow at the first pass and the use of M4 and M5 in gcell columns east of the edge.

Logic against the pin edge
--------------------------

Placement is left to the placer, with the macro fixed, and the trial's centroids show where the units land.

.. list-table:: Centroids of the units at placement (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Derivative (x, y)
     - Base (x, y)
   * - Way select (way compare)
     - 37.9, 23.6
     - 26.4, 56.0
   * - Walker
     - 40.6, 52.9
     -
   * - Pipeline (row merge, stage control)
     - 45.3, 55.2
     -
   * - Prefix table
     - 59.8, 60.3
     - 61.3, 50.3

The way compare sits at the lower part of the edge, beside the read data (y up to 36.8 um), and the row merge of the U stage beside the write data above it. The walker and the pipeline lie between them and the prefix table, which keeps its place in the east half beside the ports. The prefix table's allocation cone (count registers to ``mode`` and the queue pop) stays inside that half, which is why its paths gain against the base bank, whose compare channel and presence SRAM lie between the pipeline and part of its cone.

Power grid and drop
-------------------

The grid is the base bank's: M1 and M2 rails, M5 straps of 0.12 um at 5.4 um pitch across the whole block, macro included, and M4 to M5 vias onto the macro's horizontal M4 supply bars (109 of VDD, 110 of VSS). Over 33.25 um the macro is crossed by six straps of each net, where each base SRAM had three. The macro draws 9.5 mW at 800 MHz (10.69 mW at 900 MHz), about 1.6 mW a strap on an even share, against 1.67 mW over the base bank's tag column (two macros of 2.5 mW under three straps) and 1.5 mW over the presence SRAM.

The share is not even. In sign-off's drop analysis the worst node of both banks is the macro's own terminal at its centre, and the two straps nearest the derivative macro's centre carry most of its current (peak 307 and 365 uA at x = 13.3 and 18.7 um, against 88 to 167 uA on the other four, at 900 MHz). The derivative's drop is therefore higher than the base bank's although its power is lower, and stays inside the bank's share of 0.6%:

.. list-table:: Bank drop in sign-off, VDD / VSS
   :header-rows: 1
   :widths: 40 30 30

   * - Bank
     - 800 MHz
     - 900 MHz
   * - Release 2.0
     - 0.350% / 0.403%
     - 0.393% / 0.452%
   * - Derivative (first and final build alike)
     - 0.421% / 0.434%
     - 0.473% / 0.487%

The combined drop with the top's grid comes from ``make w256-flat-800`` and ``w256-flat-900``, and we expect it about 0.07 points over release 2.0's 1.107% and 1.242%, against 2%. The run record Derivative W256 gives the released figures.

Clock
-----

The bank's clock stage runs on the derivative with one difference. Its root stays at the clock pin, the east trunk and the hubs are placed from the registers' positions, and two hubs of the north strip and eight east of the edge replace the base bank's channel-mouth hubs. The macro's clock pin lies at the top of its edge at y = 83.71 um, close to the north strip, and hangs on the register tree as the three did.

In the first build the derivative's register skew was 30.4 ps at SS against the plan's 25 ps (23.0 ps at FF). Its 21 earliest registers, an entry of the request queue behind its own gate, sit beside the north hubs and came at 165.2 ps against a mean of 186.8 ps, with their gate and the builder's two buffers below it already at their slowest LVT sizes. The derivative's sizing step may therefore also take RVT buffers, hold buffers and RVT gates (``CLOCK_SLOW_CELLS``), which brought the skew to 14.9 ps at SS and 15.9 ps at FF with the mean at 187.3 ps (bank alone, ``clocks.tcl``). The base bank's placement after the response queue's change gave it the same fault (29.2 ps at SS, 26.3 ps at FF), so both banks now take those cells, and the base bank's skew is 15.1 and 20.0 ps.

Its mean arrival then moved 12.9 ps later than the derivative's in the timing views (196.8 against 183.9 ps at SS), beyond the abstract's 5 ps. The derivative's sizing step therefore aims its registers 13 ps later at SS than their own mean, and the fast corner by the same share (``CLOCK_ARRIVAL_SHIFT``), which lands them at 197.4 and 121.7 ps against the base bank's 196.8 and 123.2 ps with 15.0 and 9.0 ps of skew. The shift is a property of the two layouts, so it is checked by the abstract compare on every build.

Abstract
--------

The top takes the derivative bank unchanged only if the abstract is the same. ``make w256-checks`` compares the two banks' views in the build folders (``build/sf_bank/views`` and ``build/sf_bank_w256/views``) with ``scripts/compare_abstracts``. Its test first runs it on ten changed copies of the derivative's inputs, one for each item below, each of which must fail on its own item, and on an unchanged copy, which must pass.

* LEF: the header, outline and every pin's direction, use, layers, shapes and order along its edge, and the supply straps, merged and clipped to the outline (the straps over the macro are drawn by the macro grid in the derivative and by the core grid over the base bank's channel, so their pieces differ, not their union). Supply metal outside the outline and every obstruction must lie within the base bank's obstruction on the same layer.
* Scan: four chains of 932 flops, each with the same length and inversion from ``scan_in[i]`` to ``scan_out[i]``.
* Budgets: the ``[[timing.port]]`` tables of ``sf_bank`` and ``sf_bank_w256`` and of the two 900 MHz configurations are equal.
* Clock: at SS and FF the clock pin's load in the timing view within 0.3 fF and the registers' mean clock arrival within 5 ps.

The tolerances come from the top's clock targets. The top's groups were balanced against the banks' mean, and release 2.0's flat figures leave the spine and foot within 7.9 ps of the banks at FF against the target of 15 ps, and the mean insertion at 368.0 ps against 410 ps. A shift of the banks' mean by 5 ps keeps the worst group within 13 ps and moves the mean insertion by at most 5 ps. The clock pin's load of 2.71 fF at SS is one of two loads on each tap's 15.6 um wire, and we expect 0.3 fF, about a tenth of it, to move the tap's delay by well under a picosecond, under the 2 ps spread target of the bank pins. Flat timing of the derivative (``make w256-flat-800`` and ``w256-flat-900``, which run ``make clock-skew``) measures both at the top and is the proof.

The abstract does not hold the bank's port arcs. The derivative's outputs change with their new drivers and wires, and at FF some come much earlier than the base bank's (``events[4]`` 131 ps, ``clear_done`` 63 ps, ``binv_data`` up to 52 ps, in the first build's timing views at a few fF), and eight ``binv`` outputs allow 92 fF instead of 184 or 368 fF, against at most 1.7 fF of the top's wire. Only the bank's port budgets bound these arcs, as they bound any bank, so the gate for them is flat timing at both corners with ``make bank-budgets`` in both placements at both grades, and the derivative top's whole sign-off runs.

Top
---

``snoop_filter_w256`` is the base top's layout itself. Its final stage reads the base top's final DEF against the derivative bank's LEF, writes it back and stops unless the DEF is equal byte for byte, then times it with the derivative bank's views. The byte compare sees only that every pin name resolves, since a DEF names pins and holds no shapes of the bank. The pins' geometry is held by the abstract compare and by the derivative top's sign-off (routing, opens and shorts, LVS). The netlist, the top's parasitics, the constraints and the spare list are the base top's files, copied, and the GDS is streamed from the DEF with the derivative bank's GDS. The sign-off configurations ``snoop_filter_w256`` and ``snoop_filter_w256_900`` read the derivative bank's views and each bank's own sign-off report, and their ``[frozen]`` section against the base top's DEF of the same build keeps every item. If the top failed with the derivative banks, the bank would change first, and a top change would be an ECO on the routed top with its reason here.

Trial at 1.111 ns
-----------------

We placed the derivative bank at the grade's period with the release flow and grouped the worst path to each endpoint by class (``make sf_bank_w256-histogram``, SS, ``func``, ideal clocks), beside release 2.0's bank placed by the same flow. The run record Derivative W256 gives the runs.

.. list-table:: Worst setup slack at SS after placement (ps), endpoints in brackets
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 2.0 bank
     - Derivative bank
   * - SRAM to compare
     - +244.7 (526)
     - +165.9 (550)
   * - Prefix loop (functional ends)
     - +72.3 (4,697)
     - +173.1 (4,697)
   * - Bank internal
     - +68.1 (2,415)
     - +116.2 (2,363)
   * - Bank ports
     - +65.6 (353)
     - +81.8 (361)

No endpoint fails. The SRAM-to-compare group loses 79 ps. Its worst path now runs from a presence bit at the edge's lower part (``rd_out[235]``) up to the walker's ``set_address`` register, about 30 um north, where the base bank's presence SRAM faced the pipeline across the channel, but the group keeps a large margin. The bank's internal paths gain 48 ps (worst ``pending_index`` to ``u_pipe.mode``), for the reason given under Logic against the pin edge. In the prefix-table group the derivative's worst end is a scan input (+171.3 ps), and its worst functional path, ``count_q`` to the victim search's ``candidate`` registers, has +173.1 ps, where the base bank's worst is the victim search's ``search_bit`` to ``any_survivor`` (+72.3 ps).

* Global route: the first pass overflows 61 tracks on 49 gcell edges (the base bank 3,420 on 2,378), and both end with none.
* Congestion beside the edge (gcells of 0.57 um, columns of 2.28 um, up to 20 um east of the edge): M4 25 to 36% and M5 24 to 53% of capacity by column, the worst gcell at 83% (M4) and 92% (M5), no gcell at 100%. The base bank's tag edge reads M4 15 to 32% and M5 30 to 59%, and its presence edge has five gcells of M4 at 100% in the channel's north-west corner.
* Routed wire within 10 um of the edge: M4 5,234 um and M5 7,405 um, against 2,626 and 4,817 um at the base bank's tag edge and 3,526 and 7,120 um at its presence edge. Over the whole bank M4 rises from 26,119 to 27,564 um and M5 falls from 31,045 to 22,606 um.
* The routed derivative bank of the first build read +59.4 ps of setup at SS and +6.0 ps of hold at FF at 1.111 ns in the flow's own report, with no router violations. With the slower clock cells the final layout reads +45.5 and +6.6 ps.

So the escape fits under the M5 ceiling, and the derivative needs no change of the floorplan or the macro's keep-out. The drop at both grades is sign-off's figure on the final layout (see Power grid and drop).

Spare cells
-----------

The spare stage runs on the derivative unchanged. It places 10 clusters of 220 cells (8 for the register groups and 2 for reach) where the base bank has 12 of 264, because the compare channel and its pipeline cluster are gone, so the eight banks carry 1,760 spare cells instead of 2,112, with 20 spare flops a bank instead of 24. Every served register is within 22.7 um of a spare gate and 22.1 um of a spare flop, against the 25 um rule. A change of a few gates in one bank's control logic fits as in the base bank, and a change repeated over the prefix table's 64 entries is beyond the spares in both.

Checks
------

Every own check of release 2.0 runs on the derivative at both grades (``make w256-checks``, ``make w256-flat-800`` and ``w256-flat-900``): flat timing of the top with eight derivative banks at SS and FF in both modes, the bank budgets in both placements, the clock targets, the combined drop with the derivative bank's power, scan flush of every chain, the four-state reset, latency to every bank, the SLVT share, the spares, the equivalence of the derivative bank's scanned netlist and the abstract comparison. ``make signoff`` runs them beside the eight sign-off configurations. In release 2.1 it also held release 2.0's rebuilt layouts to release 2.0's hashes, a check that ``make release-2.0-identity`` keeps at ``71b2970``, since release 2.2 changes the banks.

RTL freeze
==========

The RTL was frozen after both levels had been taken to GDS and through whole sign-off runs, with the RTL of commit ``97867e5`` and ``PREFIX_ENTRIES`` at 64. From then on an RTL change needs a reason from a run report, a review finding or a failing test, and the run records name it. Coverage runs in CI from the freeze on.

Release 1.2 changed the frozen RTL once, with two new modules. ``sf_revision`` and ``sf_revision_bit`` now drive bits 7 to 0 of the identification register through one tie cell a bit, so that a metal-only change can set the revision (see Spare cells and revision). The register's value and every other function are unchanged, and both equivalence proofs and the testbench cover the change.

Release 2.0 changed it again, with release 1.3's patch written into ``sf_cfg_regs``, ``sf_reset`` and ``snoop_filter`` (CONTROL bit 2, the ready term and ID 0x5346_0101), so that the new base layers carry the ingress hold. The testbench of release 1.3 passes on it unchanged, and no RTL change was made for timing.

Release 2.2 changed it a third time, in ``sf_rsp_queue``, which now spends a returned credit in the cycle it arrives, so that a bank answers one lookup per cycle as the specification asks (run record Response credit loop). ``make check-rate`` holds that rate in every bank, and both levels of both products were laid out again within the same outlines.

The outlines below follow from the frozen RTL by the rules of the floorplan above and are fixed values of the floorplan from then on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Frozen value
   * - Bank outline
     - 87.534 x 99.630 um, 8,721.0 um², at 56.0% of cells and macros (4,884.5 um² from 15,438 synthesized cells and three SRAMs). Near square, with the height set by the two stacked tag SRAMs and a strip of at least 14 um above them, the narrowest that gets taps.
   * - Top outline
     - 206.334 x 456.030 um, 94,094.5 um², with a spine of 31.27 um, channels of 4.05 um between bank rows and a foot of 45.36 um
   * - ``PREFIX_ENTRIES``
     - 64

Estimates and measured figures
==============================

The first estimates of this plan and the figures that replaced them, from release 1.2 (see the run records Closure under the frozen outline, Clock distribution, Spare cells and revision and Release 1.2). Every timing, drop and power figure rests on the typical-only SRAM views and stays an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Figure
     - Estimate
     - Measured
   * - Cells per bank
     - 24,000
     - 15,438 synthesized, 18,317 routed, 264 of them spare cells
   * - Average cell area
     - 0.125 um²
     - 0.145 um² routed (2,649.3 um² over 18,317 cells)
   * - Bank outline
     - 101.8 x 101.8 um
     - 87.534 x 99.630 um
   * - Top outline
     - 230 x 460 um
     - 206.334 x 456.030 um
   * - ``PREFIX_ENTRIES``
     - 64
     - 64
   * - SRAM power
     - 9.5 mW per bank
     - The specification's figures; the bank draws 18.4 mW in its sign-off power run
   * - Throughput
     - 3.1 lookups per cycle
     - 3.079 (testbench run ``workload``)
   * - Latency
     - 8 cycles
     - 8 cycles to every bank (testbench run ``latency``)
   * - Mean clock arrival of all registers at SS (Clock distribution)
     - 400 ps
     - 357.7 ps (flat, ``make clock-skew``)
   * - Bank registers behind the clock pin at SS (Clock distribution, Bank)
     - 180 to 190 ps
     - 179.0 ps (bank's view, with the 24 spare flops)
