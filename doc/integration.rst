==============================
Mayville-SF integration notes
==============================

Mayville-SF is the snoop filter of one home node. It is delivered as one hard block, ``snoop_filter``, 206.334 x 456.030 um in ASAP7, which contains eight copies of the hardened bank ``sf_bank`` and 24 SRAM macros. It runs at 800 MHz on ``clk`` and 100 MHz on ``ring_clk``. The ports, formats, ordering and reset rules are specified in Mayville-SF interface, and the floorplan, grids and budgets in Mayville-SF plan. These notes collect what the chip team needs to place and connect the block.

Placement and ports
===================

The block is a tall rectangle. It is placed so that its south edge faces the home-node pipeline. It may be mirrored about its vertical axis but never rotated, because its SRAMs must not be rotated.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - ``clk``, ``rst_n``
     - south
     - ``clk``
     - ``rst_n`` 440 ps input
   * - Request ports 0 to 3
     - south
     - ``clk``
     - 440 ps input, 500 ps output on ``req<i>_ready``
   * - Response ports 0 to 3
     - south
     - ``clk``
     - 500 ps output, 440 ps input on ``rsp<i>_ready``
   * - Back-invalidation port
     - south
     - ``clk``
     - 625 ps both ways
   * - Scan
     - south
     - ``clk``, chain 5 ``ring_clk``
     - 440 ps input, 500 ps output in ``func``, 5 ns in ``shift``
   * - Ring
     - north
     - ``ring_clk``
     - 5 ns both ways

The 481 south ports take about 48 um of the south edge, centred under the block's spine. The 20 ring ports sit at the north end of the spine. Budgets count from the mean arrival of the clock at the block's registers, so the chip's clock tree must account for the block's insertion delay as its Liberty view gives it. The block expects ``BUFx4_ASAP7_75t_R`` drivers and 10 fF loads.

``req<i>_ready`` is combinational from ``rst_n`` inside the block, a port-to-port path of 270 ps. The chip's timing must see that path from its ``rst_n`` driver to the home node's ready input.

Clocks and resets
=================

* ``clk`` is 1.25 ns in functional mode and 10 ns in scan shift. ``ring_clk`` is 10 ns in both modes and asynchronous to ``clk``. No clock is divided or generated inside the block.
* ``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own clock. The block has no reset synchronizer, so the chip must assert and release each reset on its own clock.
* At power-up the chip must assert both resets while both clocks run. How they may then be released is given in Mayville-SF interface (Reset).
* A core reset closes the request ports at once and keeps them closed for about 262 cycles after ``rst_n`` rises, while the banks clear their SRAMs. The home node sees ``req<i>_ready`` low during that time.
* After power-up the two resets are independent. Either may be applied alone.

Neighbours
==========

The filter's outcomes in Mayville-SF interface hold only when its neighbours meet the duties below. Together with the filter they keep every cached copy covered, in the sense given there under Back-invalidations.

The home node:

* sends all requests for one line on one port, or waits for the response of the earlier request before it sends the next request for that line on another port. Order is kept only within a port.
* finishes its transactions on one line (snoops and grant) in the order in which their responses were transferred.
* never makes ``rsp<i>_ready`` wait for a transfer on ``binv`` or on another response port, or for a snoop that waits for a back-invalidation. The responses of one bank share its queues whatever their port, and a back-invalidation waits for every earlier response of its bank, so such a wait can stop the bank for good.
* keeps transaction IDs unique among its outstanding requests.

The snoop generator orders each back-invalidation against the home node's transactions on the same line by the order of their transfers at the filter's ports:

* A transaction on the line whose response was transferred before the back-invalidation must finish its snoops and its grant before the back-invalidation's invalidations are sent. Otherwise an invalidation can reach a cluster before the grant that gives it the line, and the cluster then holds an untracked copy.
* A transaction on the line whose response is transferred after the back-invalidation must complete only after those invalidations. The filter no longer tracks the listed copies, so its later responses for the line do not list them.
* The invalidations must not wait for a transaction whose response has not yet been transferred. That transaction waits for the invalidations by the rule above, so the two would deadlock.
* ``binv_ready`` never waits for a response transfer or a request transfer. Requests to the set of a back-invalidation that has not been transferred wait for it, and so do the requests behind them in the bank.

The ring master:

* sends one command at a time, and the next only after the reply to the previous one has left ``ring_out``.
* sends a command's six bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high.

Scan
====

The block has six scan chains and one ``scan_en``. Chains 0 to 3 run through the eight banks in series, chain 4 holds the spine's ``clk`` flops and chain 5 the ring's ``ring_clk`` flops. The longest chains, 0 to 3, have 7,456 flops each, 74.6 us of shift at 100 MHz. Chain 4 has 6,289 flops and chain 5 has 785. In functional mode ``scan_en`` must be held at 0. In shift mode it is 1 and both clocks run at 10 ns. The clock gates open whenever ``scan_en`` is 1.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its grid ends in M8 (horizontal) and M9 (vertical) straps, 1.6 um wide, each rail every 10 um. The block's IR analysis assumes that the chip grid meets every M9 strap every 40 um, with the VSS points halfway between the VDD points. A chip grid that is sparser than that must be agreed first.

The block holds 1.4% static IR drop inside its top level and 0.6% inside each bank, together 2% per rail from the M9 feed points down. The chip's own grid above M9 is not included. SRAM power is taken as 9.5 mW per bank at full rate, 76 mW for the block, and the standard-cell power is taken from the workload run.

The block uses every layer from M1 to M9 over its whole outline. Chip routing must not cross it on these layers.

Hand-off views
==============

``make views`` rebuilds both levels from a clean checkout and copies these views into ``build/handoff/snoop_filter`` and ``build/handoff/sf_bank``. ``make signoff`` rebuilds the same layouts and signs them off.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - ``snoop_filter``
     - ``sf_bank`` (inside the block)
   * - GDS
     - Merged layout with the banks and SRAMs
     - Layout of the bank
   * - LEF
     - Abstract with pins and obstructions
     - Abstract used by the top
   * - Liberty
     - Timing models, slow, typical and fast
     - Timing models used by the top
   * - Netlist
     - Final Verilog netlist, scan stitched
     - Final Verilog netlist
   * - SPEF
     - Extracted parasitics. The kit has one set of extraction rules, so one file serves every corner.
     - Extracted parasitics, likewise
   * - SDC
     - Functional and shift constraints
     - Functional and shift constraints with the bank's port budgets

The SRAM views are the kit's fakeram macros, which exist for the typical corner only, so every figure that rests on them is an estimate. One sign-off run, from a clean checkout, passed at both levels. Its figures, and the points with little margin, are in the README.
