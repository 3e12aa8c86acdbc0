Bank placement at the slow corner
=================================

The bank flow runs synthesis, floorplan, scan swap, power grid, global placement, scan stitching and detailed
placement, and times the placed bank at SS with ideal clocks, 40 ps setup uncertainty, 5% derates and 10% on the
typical-only SRAM views. Every figure on this page rests on those SRAM views and is an estimate.

Floorplan
---------

The outline is 87.912 x 99.090 um. Its height is the 84 um SRAM stack plus a 1.08 um keep-out and 14 um of rows, the
least that still gets tap cells above the macros, so the strip above them is 15 um rather than the plan's 20. The
width then follows from 56% starting utilization (56.5% with taps). ``u_tag_lo`` and ``u_tag_hi`` are stacked at the
west edge and mirrored so that their pins face east, ``u_presence`` faces west across a 20 um compare channel, and all
ports sit on the east edge.

Port buffers
------------

The first run (R1) met timing but left every port unbuffered, and the response-credit input showed 17.2 fF of pin
capacitance in the timing view. Sign-off wants a buffer at each port that switches, and the top would otherwise drive
the bank's internal fanout. R2 puts a buffer on each input and output after stitching, and one on ``scan_en``, which
case analysis hides from the port buffering command.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Utilization
     - Worst slack (ps)
     - TNS (ps)
     - Hold (ps)
   * - R1
     - first run on the bank RTL
     - 16,993
     - 56.5% at floorplan
     - +87.9
     - 0
     - -9.1
   * - R2
     - port buffers
     - 17,314
     - 56.5% at floorplan
     - +103.3
     - 0
     - +11.6
   * - R3
     - clean clone of ``e8d3480``
     - 16,998
     - 60.8% placed
     - +115.1
     - 0
     - +19.4

R1 and R2 ran on the working tree while the bank RTL was still changing. R3 is ``make ci-flow`` in a clean clone
of commit ``e8d3480``. Shift mode has +4.7 ns.

The worst paths are the registered outputs, whose 850 ps output budget leaves the bank 360 ps::

    Startpoint: u_binv_queue.binv_data[39]$_SDFF_PP0_
    Endpoint: binv_data[39] (output port clocked by clk)
                     -850.0  360.0   output external delay
                             115.1   slack (MET)

Next come the prefix table's free-entry search into the C-stage index register (about 20 levels, +142 ps) and the
SRAM read into the walker (+166 ps). No path needs an RTL change at placement. The clock tree, hold repair and routing
will take some of this margin, so the free-entry search is the path to watch.

Not checked here: clock tree, routing, fast-corner hold, IR drop and DRC.
