Bank clock tree, routing and GDS
================================

The bank flow continues from placement with the clock tree, post-tree repair, global and detailed routing on M2 to
M5, fillers, the final netlist, parasitics and the GDS, and then writes the hand-off views from the routed bank, one
corner per session. The SRAM timing views are typical only, so every figure here is an estimate.

Clock tree
----------

The tree uses LVT buffers with the clock wires estimated on M5. Each SRAM gets its own buffer beside an ungated leaf
of the register tree, so the SRAMs are clocked 35 to 45 ps after the registers, which covers most of their 50 ps
hold. Mean latency is 235 ps at SS, register skew 31 ps, skew at the port registers 20 ps and clock slew 41 ps at TT.

Causes and fixes
----------------

* The first detailed route left one M4 spacing marker where ``rd_out[0]`` of ``u_tag_lo`` sits 0.048 um above
  ``u_tag_hi``. The two tag SRAMs now stand 0.288 um apart, and the outline is 87.426 x 99.630 um.
* Filler placement stopped with ``[ERROR DPL-0050] No fillers found for SLVTN.`` Fillers of all three threshold
  flavours are now given.
* The first timing-only sign-off run failed ``slew/func/SS: 45 pins over; worst rebuffer202/A 0.7983 ns`` on the
  scan enable tree, which case analysis hides from repair, and ``port_buffers: binv_credit``. Repair now runs on
  the scan enable with its case analysis lifted, and the port buffers are kept through repair.
* The first whole run read FF hold +7.2 ps. Flat timing can read a block up to 6 ps worse, so the flow's hold margin
  went from 10 to 13 ps, giving +10.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup worst slack, sign-off (ps)
     - +64.2
     - +157.5
     - +204.6
   * - hold worst slack, sign-off (ps)
     - +35.2
     - +22.7
     - +10.7

Global route overflow went from 2,234 tracks at the first route to 0 after seven rounds, and detailed routing ends
with no violation. The die is 8,710 um2 at 63.2% utilization with 18,511 cells, 935 of them hold buffers, and an SLVT
share of 0.7%. Power on the workload is 18.4 mW. The drop is 0.35% on VDD and 0.40% on VSS against the bank's 0.6%,
fed where the top's M8 straps cross the bank's M5 straps, 10 um apart per rail.

Tree 26 s, post-tree repair about 15 s, routing 31 s, final stage and GDS 26 s, views 9 s on four threads.
