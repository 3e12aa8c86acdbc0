Top placement at the slow corner
================================

The top flow synthesizes the spine with the bank as a black box timed by the bank's slow view, places the eight bank
abstracts by instance name, builds the supply mesh, places and stitches the spine, and times the placed top at SS
with ideal clocks, 5% derates and 40 ps setup uncertainty. The bank views come from the placed bank, so every figure
here is an estimate.

Floorplan
---------

The outline is 201.096 x 451.170 um. It follows from the bank's LEF (87.912 x 99.090 um): two bank columns and a
25.272 um spine across, a 41.04 um foot band and four bank rows with 4.59 um channels up. Banks ``u_bank0``, 2, 4 and 6
sit on the left in R0, banks 1, 3, 5 and 7 on the right mirrored (MY), so every bank faces the spine with its ports.
The request, response, back-invalidation, reset and scan ports sit on the south edge under the spine, the ring ports
on the north edge.

Spine region
------------

In a dry run timing-driven global placement pulled almost every foot register up the spine towards the banks and
packed the spine. The ring nodes of the bank pairs, and logic that feeds only them, now get the spine as a region;
the rest goes to the foot band. In R1, 260 foot cells (13 registers) still lay inside the region after global
placement, and the worst register path ended in a foot register 250 um up the spine. The region is now exclusive,
the design is legalized right after global placement, and the flow fails if a foot cell is left in the spine.

Shift mode
----------

Shift mode first failed by 208.7 ps: ``rst_n`` to ``req<i>_ready`` is a port-to-port path, and 5 ns in and 5 ns out of
a 10 ns period leave nothing for it. The reset is held high by case analysis in shift mode only, with that reason
written beside it. Shift mode then has +280.8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Worst slack func (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst slack shift (ps)
   * - R1
     - first run on the RTL and bank views
     - 26,924
     - +102.1
     - 0
     - +19.4
     - not run
   * - R2
     - exclusive region, legalization after global placement
     - 27,101
     - +101.3
     - 0
     - +19.6
     - -208.7, then +280.8
   * - R3
     - clean clone of ``e8d3480``
     - 27,101
     - +101.3
     - 0
     - +19.6
     - +280.8

R3 is ``make snoop_filter-timing`` after ``make ci-early`` in a clean clone of commit ``e8d3480``. The SLVT share is
1.2% after synthesis and 1.1% after placement. Repair added about 4,400 buffers for long wires and slew and 2,500 for
timing.

The worst paths are ``rst_n`` to ``req<i>_ready`` (+101 to +114 ps, the 270 ps port-to-port path of the plan), the last
bank of the serial scan chains to ``scan_out[3:0]`` (bank 7 sits 400 um north of the ports) and ``binv_ready`` into the
back-invalidation arbiter (+189 ps). Register to register paths have +255 ps or more.

Open
----

* A global route of an earlier placement overflowed by 1,666 tracks on M3, M5 and M7 in the spine, with M7 over the
  bank columns only 14% used. The bank buses have to move onto M7 over the banks, as the plan intends.
* A first IR estimate gave 11% because the bank abstract's supply pins carry small M1 and M2 shapes that no top wire
  reaches. With M5-only supply pins the same estimate gave 0.95% on VDD and 1.16% on VSS, against the top's 1.4%.
* Not yet run: clock tree, routing, fast-corner hold, DRC.
