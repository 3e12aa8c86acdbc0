Back-invalidation rate and clock figures
========================================

A bank whose writes each victimized a way served 0.300 writes per cycle, against the one every two cycles that
the requirements and Mayville-SF interface (Operations) give, and the top laid out on the banks of release 2.2
missed two of the plan's clock targets by more than release 2.1 did. This record covers both causes, their fixes,
the test that holds the rate, and the build of both products that followed. The build's figures come from the
working build of commit ``ac47222`` (rows bank R14, top R22 and flat 11, bank W6, top W4 and flat W3 of the run
table); release 2.2's from its release run. Every timing, drop and power figure rests on the typical-only SRAM
views and is an estimate.

Cause of the write rate
-----------------------

Each bank was filled with eight lines in each of its 256 sets under one high tag, then fed 600 READ_SHARED or
READ_UNIQUE of new lines of the same bank and high tag, from one request port or from all four, with every ready
high. Each such write fills a way and sends the victim as a back-invalidation. In the 200-cycle window after 60
cycles of warm-up every bank of both products answered 60 writes and sent 60 back-invalidations, 0.300 per cycle.
An empty bank took the same writes at 0.500.

The bank can write no faster than its back-invalidation path carries messages, and that path carried at most one
message every three cycles, bounded three ways:

* ``sf_binv_queue`` sent only while fewer than two messages were in flight, and took a returned credit into its
  count at the next edge before spending it: six cycles for two credits.
* A send waited until the response queue, its output register and its push were all idle, and the foot offered
  a bank's message only while no response of that bank was in the foot buffer or in a port's output register.
  With a response every two cycles, each taking about three cycles to cross, neither held for long, so messages
  piled up in the four-entry queue and its head then stopped entering M. The bank alternated between writing and
  sending.
* Spending the returned credit at once alone raised the rate only to 0.36, because the two credits and the idle
  conditions bound it as well.

Fix
---

Commit ``b847df3`` changes the path on both sides of the boundary, keeping every rule of Mayville-SF interface
(Back-invalidations).

* The bank sends a message once no earlier response waits in its response queue, that is in a cycle that starts
  with the queue empty, and spends a returned credit in the cycle it arrives. Every response pushed before the
  message then crosses the boundary in an earlier cycle, and no response that crosses with it or later is older.
* The foot counts, for each message it holds, the responses of its bank that reached the foot buffer before it
  and are still there, and marks a port's output register whose response is older than a message of that bank.
  It offers the message when the count is zero and no marked register holds a response of the bank. A response of
  a later request can hold a message only while a later message of the same bank waits for it.
* The foot holds four messages per bank and the bank four credits (two before). The loop is five cycles for four
  credits, and a message of a victimizing write is about seven cycles from its push to its credit.
* The bank's queue keeps the sets of six held messages for the set hold and the whole message of three unsent
  ones; the foot keeps the message from the crossing on. Eight whole entries filled the floorplan to 57.04%, over
  its stop at 56.5%; the split bank synthesizes to 56.13% (56.21% in release 2.2).

The pipeline model's foot follows the new rule (a message counts the responses in the foot as it crosses and is
offered once they have left); ``make model`` passes, and every run that must find a counterexample finds it. The
locked bench passes unchanged: 3.107 lookups per cycle with the pool of 63 high tags, 0.055 with 95, latency 8
cycles.

Test
----

``make check-rate`` (commit ``cfebb03``) adds the case above for every bank, from one port and from four, in both
products. It asks for 98 to 101 responses and 96 to 101 back-invalidations in the window, one message per write
(cause 0, the bank's bits, the high tag, cluster 1 or 2), and that the k-th message is never transferred before
the k-th response. A request to a set whose message the port has not accepted waits by the interface's rule, so
the bounded stream keeps a set out for eight requests after its use. A second stream at uniform sets prints its
rate beside it.

.. list-table:: Writes with way victims in the 200-cycle window, every bank, both products
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Responses
     - Back-invalidations
     - Verdict
   * - Release 2.2 (patch from ``3a81bbc``)
     - 60 (0.300 per cycle)
     - 60
     - fails, as it must
   * - Present RTL, sets spaced by eight requests
     - 100 (0.500)
     - 100
     - passes
   * - Present RTL, uniform sets (printed, not bounded)
     - 88 to 100 (0.440 to 0.500)
     - 88 to 100
     - every write answered and every message sent

The response queue's two copies (credit counted before it is spent, one credit) still fail, and lookups and
writes into an empty bank still give 1.000 and 0.500 per cycle.

Clock figures
-------------

Traced on release 2.2's routed top with the timer and the DEF's wires.

* Trunk input slew, 68.3 ps at the middle repeater. The pin placer had put ``clk`` west of the spine (x = 82.24
  um), and the repeater's height took the port's offset from the spine with its sign, so the root's wire ran 139
  um and the repeater's wire 100 um. The height now halves the wire whichever side the port is on (119 um each in
  the new layout, where ``clk`` is at x = 118.99 um).
* Bank pins' spread, 3.2 ps, the lower banks later. Below the centre the feed, the centre's lower branch and the
  foot's return ran on neighbouring tracks of the spine's centre line, and the spine's own nets and the upper rows'
  buses took the tracks beside the trunk: 5.6 fF of coupling on the lower half's net against 0.1 fF on the upper
  half's. Each run now has a column of its own two microns apart, the halves and the taps are aligned after
  legalisation, and the trunk routes at six times the spacing (coupling 1.2 fF). The spread then stayed at 3.4 ps:
  about 140 M6 wires cross the lower half's run against about 20 over the upper half's, and they add about 3.7 fF
  of ground capacitance to the lower half's net (16.9 against 13.2 fF). The timer, with each candidate cell in
  the routed top, put the pins within 1.3 ps with BUFx16f taps in the upper rows, whose inputs load the upper
  half's net alike; the rebuilt top has them.

.. list-table:: Top clock figures at SS, 900 MHz grade's constraints
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Target
     - Release 2.1
     - Release 2.2
     - This build
   * - Trunk input slew
     - 60 ps
     - 61.7 ps
     - 68.3 ps
     - 58.8 ps
   * - Spread of the eight bank pins
     - 2 ps
     - 0.9 ps
     - 3.2 ps
     - 1.8 ps
   * - Mean insertion of all registers (flat)
     - 410 ps
     - 
     - 375.6 ps
     - 360.6 ps

Build
-----

Both levels of both products were laid out again on commit ``ac47222``. Trials on the way, each judged on the
routed top with ``make clock-skew``:

* The top with the middle repeater's height fixed alone: trunk input slew 62.4 ps, spread 3.4 ps.
* With the columns and the aligned halves and taps: 62.1 ps and 4.2 ps.
* With six times the spacing: 59.6 ps and 3.4 ps.
* With the upper rows' BUFx16f taps: 58.8 ps and 1.8 ps (top R22).

The first derivative bank on the new RTL had 93.6 ps of register skew: the builder had hung a clock gate high in
its tree, and the bank's clock stage, which takes out the builder's levels down to the first level with a gate
or register, found 273 leaf buffers there and stacked hubs of six over them. Commit ``40f35f5`` keeps the
builder's level above once the next would hold over 64 loads (14.0 ps), and ``ac47222`` aims the derivative 8 ps
later instead of 13, since its mean arrival then came 8.3 ps after the base bank's at SS; its register skew is
16.3 ps at SS in this build. The base bank stops at
20 loads as before and its files did not change. The floorplan check's scan trace now passes through CKINV cells,
on which the derivative's placement had put a chain.

.. list-table:: Release 2.2 and this build, at 800 / 900 MHz where the grade matters
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (release run)
     - This build (records of ``ac47222``)
   * - Bank setup at SS, sign-off
     - +77.5 / +63.5 ps
     - +96.4 / +80.0 ps
   * - Derivative bank setup at SS, sign-off
     - +91.3 / +77.3 ps
     - +85.4 / +71.4 ps
   * - Top setup at SS, sign-off
     - +122.3 / +87.8 ps
     - +98.3 / +47.1 ps
   * - Flat setup at SS (base, derivative)
     - +61.4 / +26.9, +61.1 / +26.6 ps
     - +37.0 / +2.5, +37.5 / +3.0 ps
   * - Hold at FF: bank, derivative bank, top, flat (base, derivative)
     - +6.2, +5.5, +4.5, +6.2 and +6.1 ps
     - +6.2, +6.3, +2.8, +5.7 and +2.9 ps
   * - Block power (base, derivative)
     - 152.13 / 170.68, 113.02 / 126.96 mW
     - 152.86 / 171.49, 113.36 / 127.34 mW
   * - Bank power (base, derivative)
     - 18.28 / 20.51, 13.39 / 15.04 mW
     - 18.27 / 20.49, 13.33 / 14.98 mW
   * - Bank drop VDD / VSS at 900 MHz (base, derivative)
     - 0.392 / 0.451%, 0.472 / 0.486%
     - 0.506 / 0.484%, 0.471 / 0.486%
   * - Combined drop VDD at ``u_bank7`` (base)
     - 1.100 / 1.234%
     - 1.146 / 1.287%
   * - Top's own cells in the combined run, VSS
     - 1.195 / 1.345%
     - 1.288 / 1.448% (over 1.4% at 900 MHz)
   * - Synthesized cells: bank, derivative bank, top
     - 15,420, 15,512, 20,193
     - 15,440, 15,555, 22,459
   * - Routed cells: bank, derivative bank, top
     - 18,472, 18,059, 34,924
     - 18,354, 17,937, 37,822
   * - Top registers (``clk``)
     - 6,320
     - 7,322
   * - Floorplan utilization of the bank
     - 56.21%
     - 56.13%
   * - Bank register skew at SS (base, derivative)
     - 15.1, 15.0 ps
     - 19.4, 16.3 ps
   * - Spares: bank, derivative bank, top
     - 242, 242, 346 cells
     - 264, 220, 322 cells
   * - Mutants caught: bank, top
     - 29 of 30, 29 of 30
     - 28 of 30, 29 of 30

Worse figures and their causes, where traced:

* Top and flat setup at 900 MHz. The worst flat path is the port-to-port path ``rst_n`` to ``req3_ready``: 171.7
  ps of data path, 64 ps of it in two hold delay cells, against 235.5 ps inside, and its reference is a bank
  register behind a clock gate whose early and late clock paths at SS differ by 61 ps. The sign-off figure at the
  top, +47.1 ps, is on the same kind of path. Not traced further; every figure is met.
* Top hold at FF, +2.8 ps on ``req2_flit[32]`` into its ingress register, the same kind of path as release 2.2's
  +4.5 ps. Not traced further.
* The top's registers and cells grew by the foot's back-invalidation entries (four of 55 bits per bank instead of
  two), their counts of older responses and the port registers' marks: 1,002 registers and 2,266 synthesized
  cells.
* The top's own cells in the combined drop run at 900 MHz, 1.448% VSS against the 1.4% share: the worst cells are
  the output drivers and slew buffers of ``rsp1_flit`` at the west end of the south port strip (x = 72 to 77
  um), in the rows farthest from the chip grid's VSS feed points. Listed in ``tb/pending`` (row ``ir-combined``);
  release 2.2's worst cells were not compared.
* The bank's own drop (0.506% VDD at 900 MHz) and the register skew of both banks (19.4 ps base, 16.3 ps
  derivative, from 15.1 and 15.0 ps) rose; none was traced, and all stay inside their targets.
* The bank's second surviving mutant inverts the clock of one reference-count entry's clock gate; in a simulation
  without delays it moves that entry's updates half a cycle earlier. A count changes only in a cycle in which M
  issues nothing (a writing request in U, or a walk step with M stopped), and the victim search does not run while
  counts change, so no read sees the earlier value and no test without delays can detect it; this rests on reading
  the RTL, not on a proof. The other survivor, a victim-search candidate stuck at 1, is the one ``make
  check-victim`` kills.
