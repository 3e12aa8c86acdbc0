Ingress hold
============

Release 1.3 adds CONTROL bit 2, INGRESS_HOLD, and revision 0x01 to release 1.2's top in metal only (Mayville-SF
plan, Ingress hold). The figures below come from the working build of the ECO stage on release 1.2's final top,
whose DEF, GDS, netlist and spare list have the hashes of the release 1.2 run (``eco/release-1.2.sha256``), and
from a whole sign-off run of the changed top on it. The release run repeats them (run record Release 1.3). Every
timing, drop and power figure rests on the typical-only SRAM views and is an estimate.

Finding the patch
-----------------

The changed RTL was synthesized with the project's script, and ``scripts/changed_cones`` compared the two netlists
end by end: 35 of 8,005 ends differ, 25 of them gain ``u_cfg_regs.hold_q`` (the four ready ports, four ingress
registers and enables a port, four event registers and read data bit 2), one is the new register, one the revision
bit and eight are restructured with the same function. Synthesis of the changed RTL gives the hold bit an
``OAI33`` and the ready term an extra ``NOR2`` a port, cells that the spares do not have, so the stage maps the
same functions onto the mix by hand and the sign-off's ``equiv`` proves the result against that netlist.

The first mapping read data bit 2 wrongly. It assumed the result register stores the complement of its value, and
``equiv`` failed on ``u_node0.result_data_q[2]`` alone. Synthesis stores every register true with QN inverted, so
the merge now takes the old next value inverted into the OAI21 and ``equiv`` passes.

Routes
------

The first working build rerouted every changed net whole, on M2 to M4. That removed the whole wiring of the
ports-open net, which runs on M5 to M7, so the ready gates moved to the skid inputs, and the stage keeps the
wires of every net that keeps pins. ``flow/hold/wiring.py`` removes from such a net only the branches that served
its lost pins, hands a net that gains pins to the router with its kept wires, and holds every other net as fixed
special wiring in the router's session, from which the changed nets are spliced back into the DEF. Four faults
were found and fixed on the way by the router's rule check of the whole layout (``detailed_route -check_only``):
branches cut at a via inside a stack, so a via and a jog were left open (dead ends on five nets), a via left with
nothing on its upper layer (minimum area on a tie net), and, in a trial that routed new pins to a hidden kept pin,
two vias on one pin (cut shorts). The final layout has none:

.. code-block:: text

   change: hold bit on spare5_flop1 spare5_ao22_1 spare5_nor2_1 spare5_inv_1, port gates spare10_nor2_1
     spare10_nor2_2 spare10_and2_1 spare5_nor2_2, read data on spare5_nand3_1 spare5_oai21_1 spare5_inv_2
   change: chain link u_node0.settle_q\[4\]$_SDFFE_PP0P_ -> spare5_flop1 -> u_node0.settle_q\[5\]$_SDFFE_PP0P_
   wiring: 13 nets whole, 13 nets extended, 5 nets trimmed
   wiring: 31 nets differ, layers changed: M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   final: 0 antenna violations, 0 wiring faults, 0 rule violations

The review moved port 2's gate to an AND2 in cluster 10 (IH-4), and the longest gate route fell from 41.1 to
29.6 um. The database read back from the changed DEF first lacked the kit's via resistances, which the flow's
databases carry, and its extraction read the vias 60% high. The stage now sets them as the flow does, and the
extraction scripts of release 1.2 and 1.3 match.

Sign-off of the change
----------------------

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  slack        36 of 36 items passed
   output_setup/func/SS | 0.11567 ns (at least 0), rst_n to req3_ready
   hold/func/FF | 0.003785 ns (at least 0), req2_flit[30] to gen_port[2].u_ingress.skid_q[30]$_SDFF_PP0_/D
   drop/VSS  0.334 % (at most 1.4)
   PASS  drc          3 of 3 items passed (194 of 966 windows)

The whole run passed every check but ``faults``, whose three builds lacked release 1.2's GDS, netlist and bank
DEF in their copies of the build folder, and the scan fault's command rebuilt bank views there. With those files
named under ``needs`` and the scan flush kept from looking behind the finished layouts, all three faults fail
their checks: leaving port 3's ready ungated or revision bit 0 on its tie-low cell fails ``equiv``, and leaving
the hold flop's SE on its tie cell fails the scan flush (``chain 4: 6290 flops, not inverting, but the pattern
arrived at no delay``).

``cells_added`` and ``cells_removed`` are 1 each: these figures count the tie-high cell of revision bit 0, whose
output was open in release 1.2, as added and the tie-low cell, now open, as removed. No cell of the layout
changed (``base_layers``: 0 changes), and the goals allow 1 with that reason. An ``except`` does not reach these
figures.

Release 1.2 against 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top cells, die area
     - 34,978, 94,094.5 um²
     - 34,978, 94,094.5 um²
   * - Spares used, left
     - none, 346
     - 11 (cluster 5: 8, cluster 10: 3) and ``revision0_high``, 335
   * - Nets rerouted, wire
     - none
     - 31, +255.5 um and -80.6 um (548,361 um in all)
   * - Masks changed
     - none
     - M1, V1, M2, V2, M3, V3, M4, V4, M5 (M5 and V4 removals only)
   * - Sign-off setup at SS, func
     - +116.1 ps (``rst_n`` to ``req3_ready``)
     - +115.7 ps (same path)
   * - Sign-off setup at SS, shift
     - +205.1 ps
     - +205.1 ps
   * - Sign-off hold at FF, both modes
     - +4.0 ps (``req2_flit[30]`` to port 2's ``skid_q[30]``)
     - +3.8 ps (same path)
   * - Flat setup at SS, func and shift (``make hold-flat``)
     - +56.5 ps, +205.1 ps
     - +57.0 ps, +205.1 ps
   * - Flat hold at FF, both modes
     - +6.5 ps
     - +6.5 ps
   * - New paths at SS and FF (flow, ``make hold-paths``)
     -
     - hold flop to ready +373.5 to +444.0 and +74.9 to +95.7 ps; to ingress +647.8 and +33.6 ps; to read
       data +989.0 and +36.4 ps; ring write to hold flop +658.9 and +64.8 ps; chain in and out (shift) +25.8
       and +33.6 ps hold
   * - Power (sign-off, bench workload)
     - 153.27 mW
     - 153.27 mW
   * - Drop, top alone
     - 0.308% VDD, 0.334% VSS
     - 0.308% VDD, 0.334% VSS
   * - Combined drop, worst bank
     - 1.110% VDD at ``u_bank7``, 0.671% VSS
     - 1.110% VDD at ``u_bank7``, 0.671% VSS
   * - Chain 4
     - 6,289 flops, inverting
     - 6,290 flops, not inverting

Two figures got worse. The output path ``rst_n`` to ``req3_ready`` lost 0.4 ps and the input hold on
``req2_flit[30]`` 0.2 ps, though none of their wires changed. Both count from the register nearest the mean clock
arrival, and with the hold flop in use another register is nearest. Port 3's AND gate also sees the slower slew
of its new skid input. The flow's own report of the two paths shows the same shift (-1.7 and -0.3 ps).

Not run here: the bank was not touched and keeps its release 1.2 sign-off; the DRC deck ran on its draw of 194
windows, which need not cover the changed foot.
