Drop under the south ports
==========================

Release 2.3 put the top's own cells at 1.448% VSS in the combined drop run at 900 MHz, over the top's 1.4% share
of the plan (Mayville-SF plan, Power), so ``make flat-900`` and ``make w256-flat-900`` failed. Release 2.2 had
1.345%. This record covers the cause, a first fix at placement that was dropped, and the fix in the top's ECO
stage. The working build's figures come from commit ``418c459`` on release 2.3's routed top (rows top R23 and
flat 12 of the run table); release 2.3's from its release run. Every drop and timing figure rests on the
typical-only SRAM views and is an estimate.

Cause
-----

The combined run of release 2.3 named the slew buffers of ``rsp1_flit`` at x = 72 to 77 um on the rail at
y = 0.54 um::

    VSS top_worst_pct 1.448 at load_slew91996 (the top's own cells)
    verdict fail: VSS top's own cells 1.448 % over 1.4 at load_slew91996

Along x = 60 to 100 um the rails at y = 0, 0.54 and 1.08 um reached 8.8, 10.1 and 7.6 mV, while every rail from
y = 1.62 um up stayed at 6.0 to 6.8 mV. The drop of the mesh above M5 is therefore about 6.5 mV there, and the
rest is local to the lowest rails. A rail reaches M5 only through one stack of single V2, V3 and V4 cuts every
4.32 um, about 46 ohm at the kit's via resistances, so the local drop grows with the current one rail collects
between two stacks.

The timer's power of each cell, summed by VSS rail and 4.32 um strap pitch, showed where that current came from.
Legalization had packed the port buffers (most of them HB1xp67 delay cells after hold repair), the hold cells at
the ports and the ``load_slew`` buffers into rows 0 to 2 under the response ports, and the soft blockage under the
ports kept every other cell out of rows 3 to 7. The ``load_slew`` buffers (BUFx3) draw most, about 2.6 uW each at
900 MHz, because each drives a port's 10 fF.

==================  =================  =================
VSS rail (y, um)    release 2.3 (uW)   after the fix (uW)
==================  =================  =================
0                   up to 25           up to 10
0.54                up to 38           up to 20
1.08                up to 16           up to 26
1.62                up to 7            up to 28
2.16                up to 5            up to 12
==================  =================  =================

Per 4.32 um pitch, x = 48.6 to 152.3 um. East of x = 104 um, under the request ports, no pitch of these rails
drew more than 4 uW in release 2.3.

A trial on release 2.3's final layout that moved the same cells over the strip's eight rows, without legalizing,
gave 1.201% VSS at 900 MHz.

First fix, at placement (dropped)
---------------------------------

The placement stage dealt the cells of the strip over its eight rows after legalization and legalized again
(496 cells), and the top was laid out again from placement. The drop met its share, 1.180% VSS at 900 MHz and
1.049% at 800 MHz, and flat setup at 900 MHz rose to +5.3 ps. The new clock routing, however, put 16.95 fF on the
lower half of the trunk's H and 13.96 fF on the upper half (16.15 and 14.60 fF in release 2.3), and the bank pins
spread to 3.1 ps against the plan's 2 ps::

    snoop_filter SS target bank pins' spread 3.1 of 2.0 ps
    verdict fail: bank pins' spread 3.1 ps over 2.0

The spread depends on about 1 fF of routing on the trunk's halves, which any new placement moves, so the change
was taken back and made where the trunk's routing stays as it is.

Fix, in the ECO stage
---------------------

The first pass of the top's ECO stage now takes release 2.3's routed top, removes the fillers, and deals the 796
movable cells inside the soft blockage under the south ports over its eight rows in order of x. The router then
places the moved cells and routes their nets again on M2 to M7 (1,188 nets changed, no overflow, 0 violations)
before the pass times and repairs the top. The trunk's cells are untouchable and keep their places, and the
clock stage and routing run as in release 2.3.

::

    eco: 796 cells of the port strip dealt over its 8 rows, overflow 0.0 edges 0 violations 0 ...
    eco: 25 cells added, 0 resized, 0 removed, 1188 nets rerouted

============================================  ================  ===========================
Figure                                         release 2.3       ``418c459``, working build
============================================  ================  ===========================
Top's own cells, combined run, 900 MHz         1.042% / 1.448%   0.892% / 1.211%
(VDD / VSS)
Top's own cells, combined run, 800 MHz         0.926% / 1.288%   0.793% / 1.077%
Combined at the worst bank, 900 MHz (VDD)      1.287%            1.287%
Flat setup at SS, 900 / 800 MHz                +2.5 / +37.0 ps   +22.5 / +57.0 ps
Flat hold at FF                                +5.7 ps           +6.1 ps
ECO's sign-off pass, func setup / hold         +5.2 / +3.2 ps    +25.3 / +4.4 ps
Trunk input slew at SS                         58.8 ps           58.8 ps
Bank pins' spread at SS                        1.8 ps            1.8 ps
Bank register skew at SS                       19.4 ps           19.4 ps
============================================  ================  ===========================

The worst of the top's own cells at 900 MHz is now ``load_slew91993`` on the rail at y = 1.08 um (8.5 mV).
``make flat-800`` and ``make flat-900`` pass on the working build, and the bank's layout and figures are release
2.3's.
