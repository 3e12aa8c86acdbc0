Clock distribution
==================

Release 1.0 clocked the top with the tree builder alone, and that tree came out one level deeper and about 100 ps
later than in the build before it (``91238f6``). We first read why, on the databases of both builds, and then
replaced the builder's upper levels with a trunk placed from the floorplan (Mayville-SF plan, Clock distribution).
All timing figures rest on the typical-only SRAM views and are estimates.

Cause of the deeper tree in release 1.0
---------------------------------------

We reran the clock tree step of ``561f3df`` (``clock_tree_synthesis`` with the committed options, nothing after it)
on the placed databases of both builds, each with the bank views of both builds. The builder's own report gives the
figures below, and the spine mean is ``mean_clock_arrival`` over the top's registers at SS.

.. list-table:: The 1.0 tree step on both placements and both bank views
   :header-rows: 1

   * - Placement
     - Bank view
     - Buffers
     - Leaf buffers
     - Max level
     - Latency (ps)
     - Spine mean (ps)
   * - ``91238f6``
     - ``91238f6``
     - 172
     - 141
     - 13
     - 185.5 to 496.9
     - 477.7
   * - ``91238f6``
     - ``561f3df``
     - 180
     - 141
     - 15
     - 180.6 to 501.7
     - 483.3
   * - ``561f3df``
     - ``91238f6``
     - 218
     - 180
     - 13
     - 222.3 to 554.7
     - 537.8
   * - ``561f3df``
     - ``561f3df``
     - 227
     - 180
     - 14
     - 256.7 to 594.8
     - 577.4

The first and last rows reproduce both builds exactly. Budget views and the whole-block constraints, which the
repair stages of 1.0 added, change nothing here: the step gave the same tree with and without them. The bank's
rebuild raised its latest clock-tree path by 4.6 ps, which alone moved the spine by 5.6 ps. The new placement alone
moved it by 60 ps, and both together by 100 ps. The placement changed because the top's synthesis reads the bank's
slow view, and the rebuilt bank gave a netlist of 19,762 cells instead of 19,807. The registers hardly moved (the
foot's 4,238 flops at a mean height of 20.9 against 22.0 um, the spine's 2,836 at 252.3 against 252.0 um), yet the
builder made 39 more leaf buffers, and its retune rounds changed 102 clock cells instead of 9, leaving BUFx6f and
BUFx8 where the earlier tree had BUFx12f at levels 2 and 3.

Walking both trees from the port shows what they share:

* Both are centred on the die. The root at the port drives one buffer at y = 106 to 110 um and then one at y = 208
  to 226 um, the middle of the die, and the foot, 4,081 of the top's 6,297 clock sinks within 45 um of the port, is
  clocked from there, 12 levels deep in the earlier build and 14 to 15 in 1.0, against 5 and 6 for the bank pins.
* The builder balances the top's registers against the latest clock-tree path of the bank's view (304 to 337 ps at
  SS, depending on slew), not against the banks' mean register arrival (256.9 ps). With the bank pins at 254 to
  270 ps, the top's registers came at 577 to 595 ps and the banks' at 521 to 529 ps (flat timing of release 1.0), 60
  to 70 ps apart. In the earlier build the same rule put the pins at 182 to 192 ps and the registers at 497 ps.

The deeper tree of 1.0 is therefore the builder's answer to a small change of placement, on a structure that clocks
the foot through the middle of the die and aims at the banks' latest register. Neither follows from the floorplan,
so we replaced the upper levels rather than tuning the builder.

The distribution
----------------

The plan (Mayville-SF plan, Clock distribution) places a trunk from the floorplan: a root at the clock port, a
repeater halfway up the spine, a centre node between rows 1 and 2 and an H over the four rows, with one tap per
bank pair at the height of the pair's clock pins. The foot's registers hang on the centre through two return
repeaters, and the spine's registers on the tap of their row. The clock stage (``make snoop_filter-clock``,
``flow/snoop_filter/clock.tcl``, checkpoint ``clock.odb``) builds it, leaves the levels below the five group roots
and the ``ring_clk`` tree to the builder, and gives each group a chain of delay buffers chosen from its measured
offsets at SS and FF. The trunk routes first, at twice the spacing on M6 and M7.

Reading the bank's tree the same way showed that 70% of its 257 ps came before its leaves, because the builder
reached the channel between the SRAMs only around the column and fed the east part back from there (Mayville-SF
plan, Clock distribution, Bank). The bank therefore changed too: its builder keeps the leaves and gate copies,
and a root at the pin, an east trunk and hubs at the channel's mouth replace the levels above them. Its pins,
outline and budgets are unchanged.

Builds
------

Each idea was judged at the clock stage on the placement's estimates, and the builds below were taken through
routing, the ECO stage and flat timing (``make flat-timing bank-budgets clock-skew``).

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Mean of all registers, SS (ps)
     - Flat SS setup / FF hold (ps)
     - Result
   * - 1
     - Trunk at twice the width and spacing, LVT
     - 470.3
     - +28.2 / +4.7
     - The 64 nm rule is not drawable on M6 and M7 (review CLK-1)
   * - 2
     - Trunk at 32 nm and twice the spacing, SLVT trunk, foot's return beside the centre, spine roots at the taps
     - 430.3
     - +29.9 / +5.5
     - Sign-off timing of the top passed, setup +97.0 ps, hold +10.2 ps
   * - 3
     - The bank's new tree, delay chains of BUFx4 trimmed to BUFx2
     - (stopped after the clock stage)
     - (not routed)
     - Spine groups up to 20 ps from the banks at SS, since a chain of one size cannot meet both corners
   * - 4
     - Each group's chain chosen from one measured buffer of each kind, BUFx2 in SLVT among them
     - 358.4
     - +67.0 / +6.2
     - Release candidate, commit ``ab8c319``
   * - trial
     - The centre node as two buffers with length-matched branches, the return on the middle repeater's net
     - (clock stage only)
     - (not routed)
     - Pins within 0.3 ps on the estimate, but 72 ps of slew at the centre's inputs against the 60 ps target, so
       not taken

The bank's tree went through five runs of its own, each to the final views after the first:

.. list-table::
   :header-rows: 1

   * - Run
     - Idea
     - Views' mean SS / FF (ps)
     - Final SS setup / FF hold (ps)
   * - release 1.0
     - builder alone
     - 256.9 / 159.1
     - +49.4 / +6.3
   * - 1
     - builder options only: BUFx16f root, leaves of up to 30 sinks within 40 um, 100 um between buffers
     - 197.3 / 125.1
     - +37.3 / +6.1
   * - 2
     - upper levels rebuilt from the floorplan, sizes balanced at SS
     - (tree stage only)
     - SS setup +0.1 at the tree stage: the east part came early at FF and its output ports took hold cells
   * - 3
     - balance on both corners, no tree repair after the SRAMs are hung
     - 184.5 / 121.1
     - +2.2 / +6.6: 59 output ports missed hold after routing and their padding cost 42 ps of setup
   * - 4
     - balance at FF only
     - 181.3 / 118.9
     - +14.0 / +6.3
   * - 5
     - run 3 with the builder's double-spacing rule on the new nets
     - 180.1 / 117.5
     - +54.9 / +6.2

Before and after
----------------

"Release 1.0" is the final layouts of ``561f3df``, measured again here with the extended ``make clock-skew``
(``flow/flat/clocks.tcl`` of ``3816215``), which splits the top's registers into the spine and the foot. It reads
the mean of all registers at SS as 536.6 ps, where the integration notes of 1.0 gave 538.9 ps from an earlier flat
run. "Release 1.1" is the build of ``ab8c319``, whose final layouts the release run of ``c7cef90`` (the same flow
with the sign-off figures recorded) rebuilt byte for byte. Insertion
is the clock arrival at the registers' clock pins from flat timing, midway between early and late, as mean (min
to max, skew) in ps. Power comes from sign-off's power runs of each level (the banks counted eight times at
their own run's figures), cells and wire from the final DEFs (``scripts/clock_figures``, ``scripts/slvt_share``,
instances named ``hold*``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - All 36,113 registers, SS
     - 536.6 (513.1 to 607.1, 94.0)
     - 358.4 (343.2 to 385.2, 42.0)
   * - All 36,113 registers, FF
     - 328.9 (315.2 to 368.3, 53.2)
     - 243.8 (221.9 to 257.4, 35.5)
   * - Spine, 2,208 registers, SS / FF
     - 596.9 (586.6 to 607.1, 20.5) / 360.5 (354.2 to 368.3, 14.2)
     - 366.0 (343.2 to 385.2, 42.0) / 236.0 (221.9 to 247.9, 25.9)
   * - Foot, 4,081 registers, SS / FF
     - 585.9 (574.5 to 604.4, 29.9) / 355.0 (346.0 to 363.1, 17.1)
     - 361.9 (349.8 to 381.3, 31.6) / 236.3 (226.6 to 250.1, 23.6)
   * - Each bank's 3,728 registers, flat, SS / FF (mean range, skew)
     - 520.6 to 528.9, 15.9 / 320.5 to 325.1, 17.0
     - 355.8 to 358.5, 24.5 / 244.3 to 246.2, 22.4
   * - Spine and foot less the banks' mean, SS / FF
     - +71.4 and +60.4 / +37.5 and +32.0
     - +8.6 and +4.5 / -9.4 and -9.1
   * - Bank registers behind the pin (bank's views), SS / FF
     - 256.9 / 159.1
     - 180.1 / 117.5
   * - Bank clock pins, SS / FF
     - 264.4 to 269.0 / 162.8 to 167.4
     - 177.1 to 179.6 / 128.7 to 130.5
   * - ``ring_clk``, 785 registers, SS / FF
     - 290.8 (284.4 to 299.5, 15.1) / 186.9 (181.4 to 197.7, 16.3)
     - 263.6 (259.2 to 269.3, 10.2) / 172.8 (166.7 to 178.5, 11.8)
   * - Largest slew at the trunk's inputs, SS / FF
     - (no trunk)
     - 57.8 / 54.5
   * - Clock buffers and gates, top (both clocks)
     - 272 buffers, 598 gates
     - 284 buffers, 548 gates
   * - Clock buffers and gates, bank
     - 123 buffers, 469 gates
     - 80 buffers, 422 gates
   * - Clock wire, top / bank
     - 26,049 um / 9,009 um
     - 22,353 um / 8,334 um
   * - Clock power, top's own cells / each bank / whole block
     - 2.17 / 1.30 / 12.5 mW
     - 2.06 / 1.04 / 10.4 mW
   * - Sequential and combinational power, whole block
     - 6.1 and 4.9 mW
     - 6.1 and 4.7 mW
   * - Total power, top with banks / bank
     - 154.99 / 18.58 mW
     - 152.62 / 18.32 mW
   * - Hold cells, top / bank
     - 2,319 / 437
     - 1,702 / 571
   * - Routed cells, top / bank
     - 35,736 / 18,193
     - 34,381 / 18,292
   * - Worst setup at SS, sign-off, top / bank
     - +52.0 / +76.9 ps
     - +100.4 / +78.5 ps
   * - Worst hold at FF, sign-off, top / bank
     - +8.0 / +6.4 ps
     - +1.9 / +6.1 ps
   * - Flat, functional: SS setup / FF hold
     - +27.8 / +6.3 ps
     - +67.0 / +6.2 ps
   * - Flat, shift: SS setup / FF hold
     - +249.3 / +6.3 ps
     - +247.2 / +6.2 ps
   * - Hand-off Liberty of the top, ``clk`` min / max clock-tree path, SS
     - 489.6 / 604.2 ps
     - 324.0 / 396.0 ps
   * - Same, FF
     - 304.1 / 368.0 ps
     - 213.2 / 273.5 ps
   * - Same, ``ring_clk``, SS
     - 268.9 / 294.2 ps
     - 243.5 / 263.5 ps

The clock-tree paths of the Liberty views are at the smallest input slew of their tables. The bank's are 234.0 /
303.8 ps at SS in release 1.0 and 153.9 / 217.8 ps in 1.1.

Against the plan's targets, the mean of all registers at SS is 358.4 ps (target 410 ps or less), the spine and
foot are within 9.4 ps of the banks at both corners (15 ps), the trunk's input slew is at most 57.8 ps (60 ps),
and the bank's register skew is 24.5 ps (25 ps). The spread of the eight bank pins is 2.5 ps at SS, which misses
its target of 2 ps: the lower half of the H arrives 2 ps after the upper half, because the centre node's two
branches route differently. Splitting the centre node into two length-matched drivers brought the pins within
0.3 ps on the estimate but raised the slew at their inputs to 72 ps, so the miss stands.

What got worse, and why:

* Register skew inside a bank rose from 15.9 to 24.5 ps, and the bank's hold cells from 437 to 571. The bank's
  hubs are balanced on a blend of the two corners, which bounds neither (review CLK-7), and registers under
  different hubs now share about 45 ps of clock path instead of up to 188 ps (CLK-11).
* The top's skew over its own registers rose from 32.6 to 42.0 ps at SS, since five groups, each balanced to the
  banks within about 10 ps, replace one tree.
* Sign-off hold at FF at the top is +1.9 ps against +8.0 ps. The worst end is an input port into an ingress
  register (``req3_flit[36]``), referenced to the mean of the spine's registers. The ECO stage aims at 2 ps against
  sign-off's constraints (Mayville-SF plan, Hold targets), and in 1.0 it had been left with more than that.
* The top has 12 more clock buffers. The clock stage adds 24 (11 in the trunk, 5 group roots and 8 delay buffers),
  and the builder's trees below the group roots take 12 fewer than its whole tree did.
  Its clock power still fell by 5%, and the whole block's by 17%, with 14% less clock wire at the top.
* Flat shift setup at SS is 2.1 ps lower, on a 10 ns period.

Review
------

The plan's clocking section was reviewed before the build for failures at the corners and in ``shift``, and the
bank's tree again once it was planned. The eleven findings, CLK-1 to CLK-11, stand in Mayville-SF design review with
their fixes. The trunk's rule was narrowed to a drawable one (CLK-1), the derivation and the targets were set again
(CLK-2, CLK-6), the balance of the groups was made a choice over both corners (CLK-3), the taps were given equal
loads (CLK-4), and the bank's input hold, which the balanced foot no longer helps (CLK-5), is held by the repair
against the budget views: ``make bank-budgets`` reads 52.5 ps on ``req_data`` against its minimum of 50 ps.

Not run or not checked
----------------------

* ``ring_clk`` keeps the builder's tree (plan, Clock distribution). Its mean fell from 290.8 to 263.6 ps at SS
  anyway, on the new placement. No trunk was tried for it.
* The bank's tree was tuned in runs of its own, outside the working build, and taken over as its fifth run. Its
  options ``-root_buf`` and ``-distance_between_buffers`` shape only levels that are now replaced, and were not
  tried without.
* The centre node split into two drivers was taken only through the clock stage.
* Release 1.0's power figures come from sign-off's power check run again on its final layouts in a clone of
  ``561f3df`` (bank 18.58 mW, top 154.99 mW, as in its release run). Its other sign-off checks were not run again.
* The hold of the top at FF in sign-off, +1.9 ps, is thinner than in release 1.0; no target asked for more.
