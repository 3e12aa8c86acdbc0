Response credit loop
====================

A bank fed only lookups answered 0.800 of them per cycle, against the one per cycle that the specification asks
of each bank. This record covers the cause, the change to ``sf_rsp_queue``, the test that holds the rate, and the
two builds of both products that followed. The figures of the second build come from the working build of commit
``8672afd`` (rows bank R13, top R21 and flat 10, bank W5, top W3 and flat W2 of the run table), those of release
2.1 from its release run. Every timing, drop and power figure rests on the typical-only SRAM views and is an
estimate.

Cause
-----

With every ready high, 600 lookups to one bank at random sets under one high tag, from one request port or from
all four, gave 160 response transfers in a 200-cycle window after 60 cycles of warm-up, in every bank of both
products. Writes gave 100, the specified one every two cycles. The bank alone, with a foot model that returns each
response credit in the cycle after the response, answered 200.

The bank's response queue spent a credit only after its counter had taken it (``has_credit = credits != '0``),
so each credit went round a loop of five registers: the bank's output register, the foot buffer, a port's output
register with the foot's credit register, the bank's credit input register, and the counter. Four credits over
five cycles give 0.8. The request crossbar already spends a returned credit in the cycle it arrives and keeps its
loop at four cycles.

Fix and test
------------

Commit ``5aa593c`` spends a returned credit in the cycle it arrives (``has_credit = (credits != '0) ||
credit``), which takes the counter out of the loop. ``make check-rate`` (commit ``f237fc1``, in ``make checks`` of
both products) runs the case above for every bank, for lookups and for writes, from one port and from four, and
asks for 198 to 200 lookups and 98 to 101 writes in the window. It first runs two copies of the response queue
that must fail: the RTL before the fix, and a queue that starts with one credit.

.. list-table:: Responses in the 200-cycle window, the same in all eight banks and in both products
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL
     - Lookups, one port
     - Lookups, four ports
     - Writes, one port
     - Writes, four ports
   * - before the fix (copy ``late``)
     - 160
     - 160
     - 100
     - 100
   * - one credit (copy ``single``)
     - 50
     - 50
     - 50
     - 50
   * - after the fix
     - 200
     - 200
     - 100
     - 100

The back-invalidation queue also counts a returned credit before it spends it, and its loop is six cycles for its
two credits (the bank's output register, the foot buffer, the ``binv`` output register, the foot's credit register
at the transfer, the bank's credit input register, the count of messages in flight). A simulation of the top with
64 prefixes of six lines each in bank 0 and then a 65th prefix sent the walk's six messages at gaps of 1, 5, 1, 5
and 2 cycles, one message every three cycles. No document gives a rate for these messages, and a walk's time
already allows for the wait, so that loop was left as it is. The probe was a scratch testbench and is not in the
tree.

The locked testbench's workload figure rose from 3.079 to 3.107 lookups per cycle with the high tag from a pool of
63 values. With the pool of 95 its second figure fell from 0.064 to 0.055. That run walks the prefix table, and we
have not traced why the faster response loop lowers it. The latency figure stays at 8 cycles.

First build
-----------

The change alters the bank's netlist in both products, and the top's synthesis and layout read the bank's timing
view, so both levels of both products were built again (bank R12, top R20, bank W4 and top W2, working build of
``5aa593c``). Every bank sign-off run passed, but two of our own checks failed:

.. code-block:: text

   sf_bank SS clk registers 3750 min 183.8 mean 196.5 max 213.1 skew 29.2
   sf_bank SS target register skew 29.2 of 25.0 ps
   FAIL clock arrival at SS clk: mean 192.01 ps over 3750 flops in reference, 183.90 ps over 3750 flops in
        derivative, difference -8.11 ps, tolerance 5 ps

The base bank's new placement gave its clock the fault that the derivative's first build had: the sizing step
could not bring its earliest registers to the mean with LVT cells alone (registers at 221.7 ps against an aim of
224.6 ps after three passes), so the register skew rose from release 2.0's 23.4 ps to 29.2 ps at SS (26.3 ps at
FF). Its mean arrival in the timing view moved from 184.7 to 192.0 ps, and the derivative bank, at 183.9 ps, no
longer held the base bank's abstract within 5 ps.

Second build
------------

Commit ``8672afd`` lets the base bank's sizing step take RVT and hold buffers too, as the derivative's does. The
base bank's skew fell to 15.1 ps at SS and 20.0 ps at FF, and its mean arrival in the view went to 196.8 ps. The
derivative's sizing step now aims at its own mean plus ``CLOCK_ARRIVAL_SHIFT``, 13 ps at SS and the same share at
FF, which lands it at 197.4 and 121.7 ps against the base bank's 196.8 and 123.2 ps (skew 15.0 and 9.0 ps), and
``make w256-checks`` passes with the abstract compare:

.. code-block:: text

   pass clock arrival at SS clk: mean 196.83 ps over 3750 flops in reference, 197.44 ps over 3750 flops in
        derivative, difference +0.61 ps, tolerance 5 ps
   pass clk load at SS: capacitance 2.6493 and 2.5220 fF (difference 0.1273), tolerance 0.3 fF
   compare_abstracts: pass

The second build was made twice, the second time on a new machine from commit ``7b69eda``, whose design, constraint
and flow files are those of ``8672afd``. Every figure of this record read in both builds agreed (sign-off slacks,
power and drop, cell counts, flat timing and the clock figures), and the rows of ``runs/signoff.csv`` come from
the whole recording runs of the second.

The top was built again on the new bank (R21), and the derivative top is its DEF byte for byte (W3). Every own
check of both products passed at both grades but the top's clock targets, which ``make clock-skew`` holds:

.. code-block:: text

   snoop_filter SS clk trunk_cells 30 input_slew_max_ps 68.3
   snoop_filter SS target trunk input slew 68.3 of 60.0 ps
   snoop_filter SS target bank pins' spread 3.2 of 2.0 ps

The trunk's input slew was already over the target in release 2.0 (61.7 ps), and the new top's routing put it at
68.3 ps. The banks' clock pins now arrive at 181.6 to 181.7 ps in banks 0 to 3 and at 178.5 to 178.6 ps in banks 4
to 7, one step between the trunk's two halves. Neither was traced in this layout. Both stay in ``tb/pending``
(row ``clock-skew``), so ``make flat-800``, ``flat-900`` and their ``w256`` forms fail on them and on nothing else.

Figures
-------

.. list-table:: Release 2.1 against the second build, 800 / 900 MHz where two figures are given
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Second build
   * - Bench workload, lookups per cycle, pool of 63 / 95
     - 3.079 / 0.064
     - 3.107 / 0.055
   * - One bank, lookups / writes per cycle (``make check-rate``)
     - 0.800 / 0.500
     - 1.000 / 0.500
   * - Bank sign-off setup at SS, base
     - +80.5 / +66.5 ps
     - +77.5 / +63.5 ps
   * - Bank sign-off setup at SS, derivative
     - +79.9 / +65.9 ps
     - +91.3 / +77.3 ps
   * - Bank sign-off hold at FF, base / derivative
     - +6.2 / +6.7 ps
     - +6.2 / +5.5 ps
   * - Top sign-off setup at SS
     - +127.8 / +93.3 ps
     - +122.3 / +87.8 ps in both products (``rst_n`` to ``req2_ready``)
   * - Top sign-off hold at FF, base / derivative
     - +5.2 / +6.3 ps
     - +4.5 / +4.5 ps (``req1_flit[8]`` into its ingress register)
   * - Flat setup at SS, base / derivative
     - +69.6 / +35.1 ps, +73.0 / +38.5 ps
     - +61.4 / +26.9 ps, +61.1 / +26.6 ps (``rst_n`` to ``req2_ready`` at 900 MHz)
   * - Flat hold at FF, base / derivative
     - +5.9 / +6.6 ps
     - +6.2 / +6.1 ps
   * - Flat shift setup at SS
     - +310.0 / +171.0 ps
     - +338.3 / +199.3 ps
   * - Bank power, base
     - 18.33 / 20.56 mW
     - 18.28 / 20.51 mW
   * - Bank power, derivative
     - 13.66 / 15.34 mW
     - 13.39 / 15.04 mW
   * - Block power, base / derivative
     - 152.96 / 171.60 mW, 115.60 / 129.87 mW
     - 152.13 / 170.68 mW, 113.02 / 126.96 mW
   * - Bank drop VSS, base / derivative
     - 0.403 / 0.452%, 0.434 / 0.487%
     - 0.402 / 0.451%, 0.433 / 0.486%
   * - Combined drop VDD at ``u_bank7``, base / derivative
     - 1.107 / 1.242%, 0.960 / 1.079%
     - 1.100 / 1.234%, 0.944 / 1.061%
   * - Bank register skew at SS / FF, base / derivative
     - 23.4 / 19.8 ps, 14.9 / 15.9 ps
     - 15.1 / 20.0 ps, 15.0 / 9.0 ps
   * - Bank mean arrival in the view at SS, base / derivative
     - 184.7 / 183.2 ps
     - 196.8 / 197.4 ps
   * - Top trunk input slew at SS, bank pins' spread
     - 61.7 ps, within 2 ps
     - 68.3 ps, 3.2 ps
   * - Synthesized / routed bank cells, base
     - 15,656 / 18,512
     - 15,420 / 18,472
   * - Synthesized / routed bank cells, derivative
     - 15,493 / 18,199
     - 15,512 / 18,059
   * - Routed top cells
     - 35,275
     - 34,924
   * - Spare cells per bank, base / derivative
     - 264 / 220
     - 242 / 242, in 11 clusters each
   * - SLVT share, base bank / derivative bank / top
     - 1.0 / 0.7 / 6.9%
     - 0.3 / 0.6 / 6.3%

The bank's power falls a little although it answers more lookups per cycle. The sign-off power counts the SRAMs
from the specification's figure at full rate, which does not change, so the standard cells of the new layouts
decide the difference (macros 16.41 mW of 18.28 mW in the base bank, 11.88 of 13.39 mW in the derivative, at 800
MHz). We have not split it further. The base bank lost 22 spare cells and a cluster and the derivative gained 22
and a cluster, and we have not traced why. The flat setup at 900 MHz fell by 8.2 ps on the specified
combinational path from ``rst_n`` to a ready (``req2_ready`` now, ``req1_ready`` in release 2.1).
