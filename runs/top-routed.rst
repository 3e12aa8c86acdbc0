Top clock tree, routing and GDS
===============================

The top flow continues from placement with the clock trees of ``clk`` and ``ring_clk``, repair, routing on M1 to M7,
fillers and the GDS with the bank's GDS in place of each bank abstract. The banks are timed by their Liberty views,
which rest on the typical-only SRAM views, so every figure here is an estimate.

Spine congestion
----------------

A global route of the first placement left 1,160 tracks over on 1,151 gcell edges, 983 of them vertical in the
spine. Traced through buffers, 85% of the nets on the overfull edges were bank buses: repair had put a repeater every
60 to 75 um on every bus whatever its slack, 3,263 cells in the spine, and each hop jogged into and out of it. The
flow now plans the bus repeaters itself, one beside each driver and one every 120 um, spread over eight lanes, and
holds them.

.. list-table::
   :header-rows: 1

   * - Change, judged at global route
     - Overflow (tracks)
   * - repair's own repeaters
     - 1,160
   * - bus nets kept to M6 and M7, repair's repeaters
     - 422
   * - planned repeaters
     - 22
   * - all held segments kept to M6 and M7
     - 553
   * - held segments on any layer, spine 29.2 um
     - 15
   * - repeaters on eight lanes, soft blockage under the south ports
     - 3, then 2 after repair

Keeping the buses on M6 and M7 over the bank columns, as the plan has it, overflowed on every attempt, so the buses
take the router's own layers (M3 40%, M5 36%, M7 14% of the wire). The spine is 31.4 um wide and the foot band
45.4 um tall in the final run, wider than the plan's 25 um and 41 um. The remaining overflow never reached 0 after
the clock tree: 15 tracks on 15 edges, each within its physical tracks and over only the 25% adjusted capacity. The
route stage fails on an edge short of physical tracks.

Detailed routing first left 45 violations at the south ports, against the ends of the foot's supply straps. Pin
slots beside each strap pair are now left out on the south and north edges, and the final route has none.

Hold
----

Sign-off read hold about 10 ps worse than the flow in every run (R6: flow +10.0 ps, sign-off +0.08 ps at FF), on scan
paths between neighbouring counter flops. The flow's hold margin is now 20 ps, at a cost of about 4,500 hold cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Cells
     - Overflow first / after repair
     - Router DRC
     - Sign-off setup SS (ps)
     - Sign-off hold FF (ps)
   * - R6
     - 204.1 x 451.7
     - 33,217
     - 7 / 3
     - 0
     - +103.4
     - +0.08
   * - R7
     - 204.1 x 451.7
     - 36,899
     - 11 / 5
     - 0
     - +99.9
     - +4.3
   * - R11
     - 206.2 x 456.0
     - 38,290
     - 20 / 15
     - 0
     - +98.6
     - +11.0

R11 is the flow of commit ``c30513a`` on the bank views of the routed bank. The clock reaches the top's registers at
448 ps mean at SS and the bank pins 263 ps earlier, with 42 ps of skew and the port registers within 10 ps of the
mean. The worst setup path is ``rst_n`` to ``req2_ready``, the port-to-port path. A clean rebuild from an empty
folder takes 4 minutes on four threads and gives the same figures.
