Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
40 ps setup uncertainty. Figures before routing use ideal clocks and estimated wires, and every figure rests on the
typical-only SRAM views, so all are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - bank R3
     - ``e8d3480``
     - ``sf_bank``
     - placed
     - 0 (worst +115.1)
     - 0
     - +19.4
     - not routed
     - not routed
     - 87.912 x 99.090 um, 16,998 cells
     - Bank placement at the slow corner
   * - top R3
     - ``e8d3480``
     - ``snoop_filter``
     - placed
     - 0 (worst +101.3)
     - 0
     - +19.6
     - not routed
     - not routed
     - 201.096 x 451.170 um, 27,101 cells
     - Top placement at the slow corner
   * - bank R4d
     - ``b82c7c7``
     - ``sf_bank``
     - GDS, whole sign-off run
     - 0 (worst +64.2 at SS)
     - 0
     - +10.7 at FF
     - 0
     - 0 beyond stock classes
     - 8,710 um2, 18,511 cells
     - Bank clock tree, routing and GDS
   * - top R11
     - ``c30513a``
     - ``snoop_filter``
     - GDS, whole sign-off run
     - 0 (worst +98.6 at SS)
     - 0
     - +11.0 at FF
     - 15 over adjusted capacity, none short of tracks
     - 979 in two rules (M6.W.2, V7.M7.EN.1)
     - 94,046 um2, 38,290 cells
     - Top clock tree, routing and GDS
   * - flat
     - ``c30513a``
     - both, flat
     - routed
     - 0 (worst +37.0 at SS)
     - 0
     - +4.3 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Flat timing across both levels
   * - bank R5
     - ``5cf8efc``
     - ``sf_bank``
     - GDS, whole sign-off run
     - 0 (worst +58.4 at SS)
     - 0
     - +12.2 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,625 cells
     - Rebuild and bank port rebudget
   * - top R12
     - ``5cf8efc``
     - ``snoop_filter``
     - GDS, whole sign-off run
     - 0 (worst +84.7 at SS)
     - 0
     - +10.9 at FF
     - 6 over adjusted capacity, none short of tracks
     - 0 beyond stock classes
     - 94,094 um2, 37,698 cells
     - Rebuild and bank port rebudget
   * - flat 2
     - ``5cf8efc``
     - both, flat
     - routed
     - 0 (worst +17.1 at SS)
     - 0
     - +3.3 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Rebuild and bank port rebudget
   * - release
     - ``91238f6``
     - both
     - ``make signoff`` from a clean clone
     - 0 (bank +58.4, top +84.7 at SS)
     - 0
     - +12.2 (bank), +10.9 (top) at FF
     - as R5 and R12
     - 0 beyond stock classes
     - as R5 and R12
     - Rebuild and bank port rebudget (Release run)
   * - bank R6
     - ``29f5f97``
     - ``sf_bank``
     - ECO and GDS, sign-off slack and electrical
     - 0 (worst +76.9 at SS)
     - 0
     - +6.4 at FF
     - 0
     - not run here
     - 8,721 um2, 18,193 cells
     - Closure under the frozen outline
   * - top R13
     - ``29f5f97``
     - ``snoop_filter``
     - ECO and GDS, sign-off slack and electrical
     - 0 (worst +52.0 at SS)
     - 0
     - +8.0 at FF
     - 16 over adjusted capacity, none short of tracks
     - not run here
     - 94,094 um2, 35,730 cells
     - Closure under the frozen outline
   * - flat 3
     - ``29f5f97``
     - both, flat
     - routed
     - 0 (worst +27.8 at SS)
     - 0
     - +6.3 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Closure under the frozen outline
   * - release 1.0
     - ``561f3df``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +76.9, top +52.0 at SS; flat +27.8)
     - 0
     - +6.4 (bank), +8.0 (top), +6.3 (flat) at FF
     - as R6 and R13
     - 0 beyond stock classes
     - as R6 and R13
     - Release 1.0
   * - bank R7
     - ``ab8c319``
     - ``sf_bank``
     - clock tree from the floorplan, ECO and GDS, sign-off slack and electrical
     - 0 (worst +78.5 at SS)
     - 0
     - +6.1 at FF
     - 0
     - not run here
     - 8,721 um2, 18,292 cells
     - Clock distribution
   * - top R14
     - ``ab8c319``
     - ``snoop_filter``
     - clock stage, ECO and GDS, sign-off slack and electrical
     - 0 (worst +100.4 at SS)
     - 0
     - +1.9 at FF
     - 4 over adjusted capacity, none short of tracks
     - not run here
     - 94,094 um2, 34,381 cells
     - Clock distribution
   * - flat 4
     - ``ab8c319``
     - both, flat
     - routed
     - 0 (worst +67.0 at SS)
     - 0
     - +6.2 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Clock distribution
   * - release 1.1
     - ``ab8c319``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +78.5, top +100.4 at SS; flat +67.0)
     - 0
     - +6.1 (bank), +1.9 (top), +6.2 (flat) at FF
     - as R7 and R14
     - 0 beyond stock classes
     - as R7 and R14
     - Release 1.1
   * - spares trial
     - ``3f4da07``
     - ``sf_bank``
     - spare stage, clock tree with the spare flops on the clock net, ECO stopped
     - 0 (worst +25.7 at SS after the ECO stage)
     - 0
     - -6.9 at FF before the ECO stage, +6.1 after, with 24 clock pins over the slew limit
     - not read
     - not run
     - 8,721 um2
     - Spare cells and revision
   * - bank R8
     - ``a0db4ce``
     - ``sf_bank``
     - spare stage, ECO and GDS, whole sign-off run
     - 0 (worst +90.1 at SS)
     - 0
     - +6.4 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,317 cells
     - Spare cells and revision
   * - top R15
     - ``a0db4ce``
     - ``snoop_filter``
     - spare stage, clock stage, ECO and GDS, sign-off slack and electrical
     - 0 (worst +116.1 at SS)
     - 0
     - +4.0 at FF
     - 5 over adjusted capacity, none short of tracks
     - not run here
     - 94,094 um2, 34,978 cells
     - Spare cells and revision
   * - flat 5
     - ``a0db4ce``
     - both, flat
     - routed
     - 0 (worst +56.5 at SS)
     - 0
     - +6.5 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Spare cells and revision
   * - release 1.2
     - ``a0db4ce``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +90.1, top +116.1 at SS; flat +56.5)
     - 0
     - +6.4 (bank), +4.0 (top), +6.5 (flat) at FF
     - as R8 and R15
     - 0 beyond stock classes
     - as R8 and R15
     - Release 1.2
   * - top R16
     - ``6a3a036``
     - ``snoop_filter`` (release 1.3)
     - metal-only change on R15, final layout, whole sign-off
     - 0 (worst +115.7 at SS)
     - 0
     - +3.8 at FF
     - 31 nets rerouted on M2 to M4, none left open
     - 0 (router's check of the whole layout), 0 beyond stock classes (sign-off)
     - 94,094 um2, 34,978 cells
     - Ingress hold
   * - flat 6
     - ``6a3a036``
     - both, flat (release 1.3)
     - routed
     - 0 (worst +57.0 at SS)
     - 0
     - +6.5 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Ingress hold
   * - release 1.3
     - ``a080003``
     - both and the changed top
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +90.1, top +116.1, changed top +115.7 at SS; flat +57.0)
     - 0
     - +6.4 (bank), +4.0 (top), +3.8 (changed top), +6.5 (flat) at FF
     - as R8, R15 and R16
     - 0 beyond stock classes
     - as R8, R15 and R16
     - Release 1.3
   * - 1.3 at 1.111 ns
     - ``c57e349``
     - both, flat (release 1.3's layouts)
     - routed, timed at 900 MHz
     - -41.8 (344 ends)
     - -5,637.3
     - not judged
     - as R8 and R15
     - as R8 and R15
     - as R8 and R15
     - Speed grade
   * - bank R9
     - before ``41940d1`` (budgets scaled to 900 MHz)
     - ``sf_bank``
     - final layout at 900 MHz, flow's report
     - 0 (worst +26.8 at SS)
     - 0
     - +6.6 at FF
     - 0
     - not run
     - 8,721 um2, 18,745 cells
     - Speed grade
   * - top R17
     - before ``41940d1`` (budgets scaled to 900 MHz)
     - ``snoop_filter``
     - final layout at 900 MHz, flow's report
     - 0 (worst +45.0 at SS)
     - 0
     - +3.7 at FF
     - 3 gcell edges over the adjusted capacity, none short
     - not run
     - 94,094 um2
     - Speed grade
   * - flat 7
     - before ``41940d1``
     - both, flat at 900 MHz
     - routed
     - 0 (worst +46.5 at SS)
     - 0
     - +6.6 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Speed grade
   * - bank R10
     - ``41940d1``
     - ``sf_bank``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +73.5 at 800, +59.5 at 900 MHz, SS)
     - 0
     - +6.3 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,637 cells
     - Speed grade
   * - top R18
     - ``41940d1``
     - ``snoop_filter``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +119.5 at 800 MHz, SS)
     - 0
     - +4.6 at FF
     - 3 gcell edges over the adjusted capacity, none short
     - 0 beyond stock classes
     - 94,094 um2, 35,935 cells
     - Speed grade
   * - flat 8
     - ``41940d1``
     - both, flat
     - routed
     - 0 (worst +27.5 at 900, +62.0 at 800 MHz, SS)
     - 0
     - +6.3 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Speed grade
   * - bank R11
     - ``f5906c4``
     - ``sf_bank``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +80.5 at 800, +66.5 at 900 MHz, SS)
     - 0
     - +6.2 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,512 cells
     - Speed grade
   * - top R19
     - ``f5906c4``
     - ``snoop_filter``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +127.8 at 800, +93.3 at 900 MHz, SS)
     - 0
     - +5.2 at FF
     - 3 gcell edges over the adjusted capacity, none short
     - 0 beyond stock classes
     - 94,094 um2, 35,275 cells
     - Speed grade
   * - flat 9
     - ``f5906c4``
     - both, flat
     - routed
     - 0 (worst +35.1 at 900, +69.6 at 800 MHz, SS)
     - 0
     - +5.9 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Speed grade
   * - release 2.0
     - ``69a63ce``
     - both, at 800 and 900 MHz
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +80.5 / +66.5, top +127.8 / +93.3 at 800 / 900 MHz, SS; flat +69.6 / +35.1)
     - 0
     - +6.2 (bank), +5.2 (top), +5.9 (flat) at FF
     - as R11 and R19
     - 0 beyond stock classes
     - as R11 and R19
     - Release 2.0
   * - bank W1
     - ``bb70368``
     - ``sf_bank_w256``
     - placed at 1.111 ns, trial of the derivative
     - 0 (worst +81.8, SS)
     - 0
     - not timed
     - not routed
     - not routed
     - 8,721 um2, 55.86% at the floorplan
     - Derivative W256
   * - bank W2
     - ``bb70368``
     - ``sf_bank_w256``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +95.3 at 800, +81.3 at 900 MHz, SS)
     - 0
     - +6.2 at FF
     - 61 tracks on 49 edges at the first pass, 0 at the end
     - 0 beyond stock classes
     - 8,721 um2, 18,210 cells; register skew 30.4 ps at SS, over the plan's 25
     - Derivative W256
   * - bank W3
     - ``4b82642``
     - ``sf_bank_w256``
     - final layout with slower clock cells, whole sign-off at 800 and 900 MHz
     - 0 (worst +79.9 at 800, +65.9 at 900 MHz, SS)
     - 0
     - +6.7 at FF
     - 57 tracks on 42 edges at the first pass, 0 at the end
     - 0 beyond stock classes
     - 8,721 um2, 18,199 cells; register skew 14.9 ps at SS
     - Derivative W256
   * - top W1
     - ``4b82642``
     - ``snoop_filter_w256``
     - release 2.0's top (R19) with eight W3 banks, whole sign-off at 800 and 900 MHz
     - 0 (worst +127.8 at 800, +93.3 at 900 MHz, SS)
     - 0
     - +6.3 at FF
     - as R19
     - 0 beyond stock classes
     - 94,094 um2, 35,275 cells
     - Derivative W256
   * - flat W1
     - ``4b82642``
     - both, flat, derivative
     - routed
     - 0 (worst +38.5 at 900, +73.0 at 800 MHz, SS)
     - 0
     - +6.6 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Derivative W256
   * - release 2.1
     - ``71b2970``
     - both products, at 800 and 900 MHz
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (base as release 2.0; derivative bank +79.9 / +65.9, top +127.8 / +93.3, flat +73.0 / +38.5 at 800 / 900 MHz, SS)
     - 0
     - base as release 2.0; derivative +6.7 (bank), +6.3 (top), +6.6 (flat) at FF
     - as R11, R19 and W3
     - 0 beyond stock classes
     - as R11, R19 and W3
     - Release 2.1
   * - bank R12
     - ``5aa593c``
     - ``sf_bank``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +72.2 at 800, +58.2 at 900 MHz, SS)
     - 0
     - +6.9 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2; register skew 29.2 ps at SS, over the plan's 25
     - Response credit loop
   * - bank W4
     - ``5aa593c``
     - ``sf_bank_w256``
     - final layout, whole sign-off at 800 and 900 MHz
     - 0 (worst +87.8 at 800, +73.8 at 900 MHz, SS)
     - 0
     - +6.3 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2; mean arrival 8.1 ps before R12's, over the abstract's 5
     - Response credit loop
   * - top R20
     - ``5aa593c``
     - ``snoop_filter``, ``snoop_filter_w256`` (W2)
     - final layout on R12, not signed off
     - 0 (flow's own worst +15.8 at 900 MHz, SS)
     - 0
     - +4.1 at FF (flow)
     - not read
     - not run
     - 94,094 um2; trunk input slew 64.2 ps
     - Response credit loop
   * - bank R13
     - ``8672afd``
     - ``sf_bank``
     - final layout with slower clock cells, whole sign-off at 800 and 900 MHz
     - 0 (worst +77.5 at 800, +63.5 at 900 MHz, SS)
     - 0
     - +6.2 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,472 cells; register skew 15.1 ps at SS
     - Response credit loop
   * - bank W5
     - ``8672afd``
     - ``sf_bank_w256``
     - final layout aimed 13 ps later, whole sign-off at 800 and 900 MHz
     - 0 (worst +91.3 at 800, +77.3 at 900 MHz, SS)
     - 0
     - +5.5 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,059 cells; mean arrival 0.6 ps after R13's
     - Response credit loop
   * - top R21
     - ``8672afd``
     - ``snoop_filter``
     - final layout on R13, whole sign-off at 800 and 900 MHz
     - 0 (worst +122.3 at 800, +87.8 at 900 MHz, SS)
     - 0
     - +4.5 at FF
     - 11 gcell edges over the adjusted capacity, none short
     - 0 beyond stock classes
     - 94,094 um2, 34,924 cells; trunk input slew 68.3 ps
     - Response credit loop
   * - top W3
     - ``8672afd``
     - ``snoop_filter_w256``
     - R21's layout with eight W5 banks, whole sign-off at 800 and 900 MHz
     - 0 (worst +122.3 at 800, +87.8 at 900 MHz, SS)
     - 0
     - +4.5 at FF
     - as R21
     - 0 beyond stock classes
     - as R21
     - Response credit loop
   * - flat 10
     - ``8672afd``
     - both, flat
     - routed
     - 0 (worst +26.9 at 900, +61.4 at 800 MHz, SS)
     - 0
     - +6.2 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Response credit loop
   * - flat W2
     - ``8672afd``
     - both, flat, derivative
     - routed
     - 0 (worst +26.6 at 900, +61.1 at 800 MHz, SS)
     - 0
     - +6.1 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Response credit loop
   * - release 2.2
     - ``3a81bbc``
     - both products, at 800 and 900 MHz
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +77.5 / +63.5, derivative bank +91.3 / +77.3, top +122.3 / +87.8, flat +61.4 / +26.9 and +61.1 / +26.6 at 800 / 900 MHz, SS)
     - 0
     - +6.2 and +5.5 (banks), +4.5 (tops), +6.2 and +6.1 (flat) at FF
     - as R13, R21 and W5
     - 0 beyond stock classes
     - as R13, R21 and W5
     - Release 2.2
   * - bank R14
     - ``ac47222``
     - ``sf_bank``
     - final layout on the new back-invalidation path, whole sign-off at 800 and 900 MHz
     - 0 (worst +96.4 at 800, +80.0 at 900 MHz, SS)
     - 0
     - +6.2 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 18,354 cells; register skew 19.4 ps at SS
     - Back-invalidation rate and clock figures
   * - bank W6
     - ``ac47222``
     - ``sf_bank_w256``
     - final layout aimed 8 ps later, whole sign-off at 800 and 900 MHz
     - 0 (worst +85.4 at 800, +71.4 at 900 MHz, SS)
     - 0
     - +6.3 at FF
     - 0
     - 0 beyond stock classes
     - 8,721 um2, 17,937 cells; mean arrival 3.5 ps after R14's at SS
     - Back-invalidation rate and clock figures
   * - top R22
     - ``ac47222``
     - ``snoop_filter``
     - final layout on R14 with the trunk in columns, whole sign-off at 800 and 900 MHz
     - 0 (worst +98.3 at 800, +47.1 at 900 MHz, SS)
     - 0
     - +2.8 at FF
     - 13 gcell edges over the adjusted capacity, none short
     - 0 beyond stock classes
     - 94,094 um2, 37,822 cells; trunk input slew 58.8 ps, bank pins within 1.8 ps
     - Back-invalidation rate and clock figures
   * - top W4
     - ``ac47222``
     - ``snoop_filter_w256``
     - R22's layout with eight W6 banks, whole sign-off at 800 and 900 MHz
     - 0 (worst +98.3 at 800, +47.4 at 900 MHz, SS)
     - 0
     - +3.0 at FF
     - as R22
     - 0 beyond stock classes
     - as R22
     - Back-invalidation rate and clock figures
   * - flat 11
     - ``ac47222``
     - both, flat
     - routed
     - 0 (worst +2.5 at 900, +37.0 at 800 MHz, SS)
     - 0
     - +5.7 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Back-invalidation rate and clock figures
   * - flat W3
     - ``ac47222``
     - both, flat, derivative
     - routed
     - 0 (worst +3.0 at 900, +37.5 at 800 MHz, SS)
     - 0
     - +2.9 at FF
     - see the levels' rows
     - see the levels' rows
     - see the levels' rows
     - Back-invalidation rate and clock figures
   * - release 2.3
     - ``6d0de4b``
     - both products, at 800 and 900 MHz
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - 0 (bank +96.4 / +80.0, derivative bank +85.4 / +71.4, top +98.3 / +47.1 and +98.3 / +47.4, flat +37.0 / +2.5 and +37.5 / +3.0 at 800 / 900 MHz, SS)
     - 0
     - +6.2 and +6.3 (banks), +2.8 and +3.0 (tops), +5.7 and +2.9 (flat) at FF
     - as R14, R22 and W6
     - 0 beyond stock classes
     - as R14, R22 and W6
     - Release 2.3
   * - top trial
     - not committed (placement change on ``259efdc``)
     - ``snoop_filter``
     - final layout with the port strip dealt at placement, flat checks at 800 and 900 MHz
     - 0 (flat worst +5.3 at 900 MHz, SS)
     - 0
     - +5.1 at FF (flat)
     - not read
     - not run
     - bank pins' spread 3.1 ps over the plan's 2 ps; top's own cells 1.180% VSS at 900 MHz
     - Drop under the south ports
   * - top R23
     - ``418c459``
     - ``snoop_filter``
     - R22's routed layout with the port strip dealt in the ECO stage, whole sign-off at 800 and 900 MHz
     - 0 (worst +116.6 at 800, +47.1 at 900 MHz, SS)
     - 0
     - +4.1 at FF
     - as R22; the ECO's reroute of 1,188 nets without overflow
     - 0 beyond stock classes
     - 94,094 um2, 37,832 cells; trunk input slew 58.8 ps, bank pins within 1.8 ps
     - Drop under the south ports
   * - top W5
     - ``418c459``
     - ``snoop_filter_w256``
     - R23's layout with eight W6 banks, whole sign-off at 800 and 900 MHz
     - 0 (worst +116.6 at 800, +47.1 at 900 MHz, SS)
     - 0
     - +4.2 at FF
     - as R23
     - 0 beyond stock classes
     - as R23
     - Drop under the south ports
   * - flat 12
     - ``418c459``
     - both, flat
     - routed
     - 0 (worst +22.5 at 900, +57.0 at 800 MHz, SS)
     - 0
     - +6.1 at FF
     - see the levels' rows
     - see the levels' rows
     - top's own cells 0.892% / 1.211% at 900 MHz (VDD / VSS)
     - Drop under the south ports
   * - flat W4
     - ``418c459``
     - both, flat, derivative
     - routed
     - 0 (worst +23.1 at 900, +57.6 at 800 MHz, SS)
     - 0
     - +4.2 at FF
     - see the levels' rows
     - see the levels' rows
     - top's own cells 0.885% / 1.211% at 900 MHz (VDD / VSS)
     - Drop under the south ports
   * - release 2.4
     - ``4979eff``
     - both products, at 800 and 900 MHz
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, ``snoop_filter_900`` run beside it by hand
     - 0 (bank +96.4 / +80.0, derivative bank +85.4 / +71.4, top +116.6 / +47.1 and +116.6 / +47.1, flat +57.0 / +22.5 and +57.6 / +23.1 at 800 / 900 MHz, SS)
     - 0
     - +6.2 and +6.3 (banks), +4.1 and +4.2 (tops), +6.1 and +4.2 (flat) at FF
     - as R14, R23 and W6
     - 0 beyond stock classes
     - as R14, R23 and W6
     - Release 2.4
   * - function
     - ``e8d3480``
     - both
     - RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - First function checks

Synthesis counts are in First synthesis, and the first whole sign-off runs in First whole sign-off runs. R5, R12 and flat 2 are the third build of both levels after the bank's port rebudget, and R6, R13 and flat 3 the rebuild
with the ECO stage, the budget views and the lower hold margins. R7, R14 and flat 4 are the build of both levels
with the clock distributions designed from the floorplans, which release 1.1 rebuilt byte for byte. R8, R15 and
flat 5 are the build with spare cells and the revision field, which release 1.2 rebuilt byte for byte. Top R16 and flat 6 are release 1.3's metal-only change on R15, made in the working build. R9, R17 and flat 7 are the first build at 900 MHz, R10, R18 and flat 8 the build on the rebudgeted bank ports, and R11, R19 and flat 9 the build with the bank's new clock sizing step, which release 2.0 rebuilt. Bank W1 to W3, top W1 and flat W1 are the derivative W256: W1 its placed trial, W2 its first final layout, and W3 the final layout with slower clock cells, which release 2.1 rebuilt. Bank R12 and W4 and top R20 and W2 are the first build with the response queue's change, and bank R13 and W5, top R21 and W3 and flat 10 and W2 the build with the banks' clock fixes, which release 2.2 rebuilt. Bank R14 and W6, top R22 and W4 and flat 11 and W3 are the build with the new back-invalidation path and the top's trunk in columns, which release 2.3 rebuilt (equal in every recorded figure; the working build was lost with its machine before a byte compare). Top R23 and W5 and flat 12 and W4 are R22's routed layout with the port strip dealt in the ECO stage, on the banks of R14 and W6; the top trial, a new layout with the strip dealt at placement, was dropped. Release 2.4 rebuilt R14, W6, R23 and W5 byte for byte.
