Closure under the frozen outline
================================

Both levels were rebuilt from synthesis of the frozen RTL on commit ``29f5f97`` in the working build, with the
outlines as fixed values of the floorplans, the ECO stage after routing, the bank budgets and the whole-block clock
reference in the top's repair stages, and the lower hold margins. "Before" is the third build of ``5cf8efc``, which
the clean-clone run of ``91238f6`` reproduced. Sign-off figures come from ``signoff run --only slack,electrical``
on each final layout (runs ``q_bank`` and ``q_top2``), flat figures from ``make flat-timing bank-budgets``. All of
them rest on the typical-only SRAM views and are estimates. The release run, recorded in Release 1.0, rebuilt the
same layouts from a clean clone.

Outline
-------

Both floorplans state the frozen outline (87.534 x 99.630 um and 206.334 x 456.030 um) instead of deriving it from
the netlist, and produce byte-identical floorplans on the netlists of the freeze. The bank's floorplan stops when
cells and macros fill more than 56.5% of its core, and the top's when the bank abstract is not the frozen outline or
the banks miss the die's edges. ``scripts/check_floorplan --level`` holds each DEF to its outline. Seen failing:

.. code-block:: text

   floorplan: cells and macros of 4937.0 um2 fill 56.61% of the 87.534 x 99.630 um outline, over 56.5%; the netlist no longer fits
   FAIL  die at the frozen outline: [0.0, 0.0, 87.588, 99.63] against [0.0, 0.0, 87.534, 99.63]

The first came from a copy of the bank netlist with every ``DFFHQNx1`` swapped for ``DFFHQNx2``, the second from a
copy of the bank floorplan with its die moved by one site. The rebuilt bank is at 56.01%.

Flow against sign-off on hold
-----------------------------

Sign-off read hold about 10 ps worse than the flow at the top and 1 ps worse at the bank. Timing the same final
layouts in the flow's own session and in sign-off's, one factor at a time, gave one cause: the router's own
extraction finds about 13% more wire capacitance than the extractor that sign-off runs (median ratio 0.868 at the
bank, 0.881 at the top) and 2% less resistance. The slower wires made hold look better in the flow and setup worse.
Loading sign-off's own parasitics into the flow's session reproduced sign-off's slack to 0.1 ps. Libraries, one
corner against two in a session, uncertainty, derates, clock reconvergence pessimism and via resistances changed
nothing. The order in which parasitics and constraints are read moved the port-referenced paths by 2 to 4 ps,
because the reference pin is chosen on the wires present when the constraints are read.

The ECO stage and the final reports now extract the layout as sign-off does (``signoff_parasitics`` in
``flow/layout.tcl``) and read the constraints after the parasitics.

.. list-table:: FF hold of the same final layouts (ps)
   :header-rows: 1

   * - Level
     - Endpoint
     - Flow before
     - Sign-off
     - Flow after
   * - bank
     - ``u_rsp_queue.rsp_data[0]`` D
     - 13.17
     - 12.15
     - 12.08
   * - bank
     - ``u_walker.row_tag[19]`` SI
     - 13.56
     - 12.54
     - 12.59
   * - bank
     - ``u_binv_queue.binv_data[17]`` SI, shift
     - 14.21
     - 12.20
     - 12.44
   * - top
     - ``gen_pair[2]`` counter 10 ``total_q[13]`` SI
     - 20.26
     - 10.94
     - 10.99
   * - top
     - ``gen_pair[2].u_node.acknowledge_q`` SI
     - 20.56
     - 11.45
     - 11.52
   * - top
     - ``gen_port[1].u_ingress.head_q[4]`` D, from ``req1_flit[4]``
     - 20.16
     - 12.07
     - 12.03

Over all near-critical register ends, 97.8 to 98.3% now agree within 1 ps (79 to 84% before), and the largest
optimism left is 1.7 ps. Setup on register paths agrees as well (top ``count_q[15]``: flow 122.95, sign-off 122.61).
One difference stays: on paths counted from a port budget's reference pin the flow reads setup 8 to 67 ps worse than
sign-off (top worst 24.7 against 52.0 ps), because the sign-off helper picks a different register near the mean under
the router than under the sign-off timer. The flow errs on the safe side there and it is left as it is.

On the rebuilt layouts the flow's final figures and sign-off's agree:

.. list-table:: Rebuilt layouts (ps)
   :header-rows: 1

   * - Level
     - Flow FF hold
     - Sign-off FF hold
     - Flow SS setup
     - Sign-off SS setup
   * - bank
     - +6.3
     - +6.4
     - +49.4
     - +76.9
   * - top
     - +7.1
     - +8.0
     - +24.7
     - +52.0

Hold margins and hold cells
---------------------------

With the flow correlated, the hold targets were set on sign-off's parasitics in the ECO stage: 6 ps at the bank, and
at the top 7 ps against the whole-block reference and 2 ps against sign-off's constraints (Mayville-SF plan, Hold
targets). The clock tree and global route stages keep 8 ps (bank, was 13) and 12 ps (top, was 20) on their
estimates. Hold cells are the instances named ``hold*`` in the final netlists.

.. list-table:: Before and after
   :header-rows: 1

   * - Level
     - Hold cells
     - Routed cells
     - FF hold, flow / sign-off (ps)
     - SS setup, flow / sign-off (ps)
   * - bank before
     - 869
     - 18,625
     - +13.1 / +12.2
     - +28.0 / +58.4
   * - bank after
     - 437
     - 18,193
     - +6.3 / +6.4
     - +49.4 / +76.9
   * - top before
     - 4,855
     - 37,692
     - +20.0 / +10.9
     - +21.1 / +84.7
   * - top after
     - 2,319
     - 35,730
     - +7.1 / +8.0
     - +24.7 / +52.0

The top's sign-off setup fell from +84.7 to +52.0 ps because the port-to-port path from ``rst_n`` now carries the
delay that its own hold check needs (below), against two hold buffers for the register branch before.

``rst_n`` to ``req<i>_ready``
-----------------------------

``rst_n`` reaches each ``req<i>_ready`` through two gates, and the same nets feed the ingress registers. Hold repair
had padded the shared net at its driver for the register branch, which put two hold buffers (66 ps) on the
port-to-port path. During hold repair the nets and cells of every input-to-output path are now kept untouched, after
a buffer has taken over each load that is on no such path (``keep_port_paths`` in ``flow/snoop_filter/repair.tcl``),
and the register branches are padded behind those buffers. The port-to-port path has a hold check of its own: the
input and the output count from the same reference pin, so it needs the spread between that pin's early and late
arrival (about 33 ps at FF) plus 10 ps of uncertainty. A last hold pass with a 5 ps margin gives it that and nothing
else, and in the rebuild it took one delay cell on the ready branch:

.. code-block:: text

   440.0 1015.7 v input external delay
     1.1 1016.8 v rst_n (in)
    54.2 1071.0 v input99393/Y (BUFx4_ASAP7_75t_R)
    19.9 1090.9 ^ _20616_/Y (INVx4_ASAP7_75t_SL)
    16.8 1107.8 v _20622_/Y (NOR3x1_ASAP7_75t_SL)
    45.4 1153.2 v hold117673/Y (HB1xp67_ASAP7_75t_R)
    26.1 1179.3 v output99467/Y (BUFx6f_ASAP7_75t_SL)
         1179.8   data arrival time, req2_ready, slack +27.8 ps (flat, SS)

Flat SS setup went from +17.1 to +27.8 ps. On a scratch build before the port path's own hold check was handled,
the path carried no delay cell and flat setup was +58.6 ps, but the top then failed that check by 1.9 ps.

Port reference of the top
-------------------------

Three references were in play:

* Flat timing counts the top's port budgets from the register nearest the mean arrival at all 36,113 flops of the
  block, the 29,824 in the banks included: 332.7 ps at FF and 538.9 ps at SS in the rebuild.
* The top's flow and sign-off count them from ``at_mean_arrival``, which leaves the banks out because they are
  macros there: the spine's 6,289 flops, whose mean is 10 to 40 ps later (355.9 ps at FF in the top's view session).
* The top's hand-off Liberty has no reference. Its arcs count from the ``clk`` pin, with the clock tree's insertion
  as ``min_clock_tree_path`` and ``max_clock_tree_path``, so the chip times the ports against the block's real
  registers, as flat timing does.

The clock tree, routing and first ECO pass of the top now read a copy of the constraints whose ``clk`` budgets count
from ``whole_block_arrival``: the spine's flops and each bank's flops behind its clock pin, counted with the number
and mean arrival that the bank's view session writes (``sf_bank_CORNER.arrival``). No pin is near that mean at both
corners, so the minimum delays take the pin nearest at FF (0.1 ps off in the rebuild) and the maximum delays the
one nearest at SS (4.6 ps off). The final stage and sign-off keep the committed constraints.

Flat FF hold went from +3.3 to +6.3 ps. The worst flat hold end is still an input port into an ingress register
(``req2_flit[34]``), which the flow reads about 3 ps better than flat timing, whose reference is a flop inside
``u_bank0`` with a larger spread between its early and late arrival. The ECO's budget pass keeps 7 ps for that.

Bank budgets on both sides
--------------------------

From the clock tree on, the top's flow times each bank through budget views (``flow/budget_view.py``, derived in
Mayville-SF plan, Both sides of a crossing), so the top closes its own share of every crossing, in both
orientations, to the bank's budget. The second rebuild of the top alone, from its clock tree on the unchanged bank
views, passed ``make bank-budgets``:

.. code-block:: text

   mode   bus          dir       setup      max     hold      min
   func   binv_valid   output    665.6    875.0     33.4    -30.0
   func   req_valid    input     565.0    750.0     93.0     50.0
   func   rsp_valid    output    747.0   1000.0     34.4    -15.0
   func   rst_n        input     527.4    875.0     98.7     50.0
   shift  scan_in      input    5116.4   5250.0     12.9    -10.0
   check_budgets: pass

The closest setup figure is now ``req_valid`` with 185 ps in hand, against 31.7 ps (``binv_valid``, 843.3 of 875)
before. Checked against flat timing of the same layout, a budget view put the top's side of ``u_bank7`` ``binv_valid``
within 8 ps of the flat figure, on the safe side once the bank's register arrival was measured with the 20 ps clock
slew that the top delivers.

ECO stage
---------

``make sf_bank-eco`` and ``make snoop_filter-eco`` read the routed database, time both modes at SS and FF on
sign-off's parasitics, repair setup, hold and the limits with routing of the nets they touch, put the fillers back,
and write ``eco.odb``, which the final stage reads. Each prints its figures before and after and its changes, and
stops when anything still misses. In the rebuild:

.. code-block:: text

   sf_bank:
   eco: before func setup_SS_ps 49.4 setup_tns_ps 0.0 hold_FF_ps 3.2 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0
   eco: 0 ends under the setup target of 0 ps, 1 under the hold target of 6 ps, 0 limit violations
   eco: 1 cells added, 0 resized, 0 removed, 2 nets rerouted
   eco: after func setup_SS_ps 49.4 setup_tns_ps 0.0 hold_FF_ps 6.3 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0
   snoop_filter, budget pass:
   eco: 0 ends under the setup target of 0 ps, 0 under the hold target of 7 ps, 0 limit violations
   eco: every end meets the targets, nothing to fix
   snoop_filter, sign-off pass:
   eco: before func setup_SS_ps 24.3 setup_tns_ps 0.0 hold_FF_ps 1.1 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0
   eco: 22 cells added, 1 resized, 0 removed, 49 nets rerouted
   eco: after func setup_SS_ps 24.7 setup_tns_ps 0.0 hold_FF_ps 7.1 hold_tns_ps 0.0 slew 0 capacitance 0 fanout 0

The top's sign-off pass found one output, ``req3_ready``, under 2 ps of hold against the committed reference, which
lies later than the whole-block one. It resized that output's buffer to a delay cell; the six ``port_branch``
buffers split register branches off the port paths before the repair. Its 16 ``wire`` buffers went on the
``binv_data[2]`` and ``binv_data[3]`` bus nets of every bank; the log does not say which repair placed them, and the
bank budgets and flat timing pass with them.

Not checked here: whole sign-off runs of the rebuilt layouts (the release run has them), and the ECO's repair of
slew, capacitance and fanout, since neither level had a violation to repair.
