Speed grade
===========

Release 2.0 closes both levels at 900 MHz on new base layers, with release 1.3's function in the RTL, and signs the
one layout of each level off at 800 MHz and at 900 MHz (Mayville-SF plan, Speed grade (release 2.0)). The figures
below come from the working build of commit ``f5906c4`` with the configurations of ``d0e3e78``, rows bank R11, top
R19 and flat 9 of the run table, unless a row names another run. The release run repeats them (run record Release
2.0). Every timing, drop and power figure rests on the typical-only SRAM views and is an estimate.

Trial at 1.111 ns
-----------------

Two trials were timed at SS in ``func`` with the setup slack grouped by path (``make flat-histogram`` and the level
histograms). The first times release 1.3's own routed layouts, built for 800 MHz, at the new period. The second
runs release 1.3's RTL through the unchanged flow with the period at 1.111 ns and the bank's budgets scaled by
1.111/1.25 (rows bank R9, top R17 and flat 7).

.. list-table:: Worst setup slack at SS by path group (ps), failing endpoints in brackets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Release 1.3, flat
     - Trial, bank placed
     - Trial, top placed
     - Trial, flat
   * - SRAM to compare
     - +23.3
     - +83.0
     -
     - +99.7
   * - Prefix table
     - -8.9 (64)
     - +53.4
     -
     - +90.1
   * - Bank internal
     - -41.8 (280)
     - +59.0
     -
     - +70.4
   * - Bank ports
     - +147.4
     - +58.0
     - +264.9
     - +181.2
   * - Spine
     - +59.0
     -
     - +133.3
     - +129.3
   * - Port to port
     - +22.0
     -
     - +82.8
     - +46.5
   * - Other top ports
     - +78.7
     -
     - +76.0
     - +47.7

Release 1.3 misses by 41.8 ps on 344 endpoints (TNS -5,637 ps), all inside the banks. The worst, in bank 0:

.. code-block:: text

   Startpoint: u_bank0/u_prefix_table.g_entry[8].count_q[0]$_SDFF_PP0_
   Endpoint: u_bank0/u_pipe.mode[1]$_SDFFE_PP0P_
                           393.70  393.70   clock network delay (propagated)
        110.71  504.41 v u_bank0/u_prefix_table.g_entry[8].count_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         36.59  541.00 ^ u_bank0/_19574_/Y (NAND2xp5_ASAP7_75t_R)
         ...    (21 cells, most of them RVT xp33 and xp5)
         39.08 1430.15 ^ u_bank0/_26393_/Y (OAI33xp33_ASAP7_75t_R)
                           333.09 1444.09   clock network delay (propagated)
                            27.65 1431.74   clock reconvergence pessimism
                           -41.84   slack (VIOLATED)

The path is the one-cycle allocation: a zero count marks an entry open, the OR of the open entries decides
``allocate_fail`` and with it the pipeline's mode. The 64 failing ends in the prefix table are the victim search's
candidate registers, which take the count bits over two cycles. The 800 MHz flow had stopped repairing these paths
at its own target, and the launching register sits 60.6 ps later on the bank's tree than the capturing one. The
trial closes every group with the flow's repair at the new period alone (sizing, LVT and some SLVT), so no RTL,
placement or skew change was needed (Mayville-SF plan, Fixes).

Rebudget
--------

Flat timing of the trial gave the bank budgets at 900 MHz by the rules of the plan (Bank budgets at 900 MHz). The
maximums of the trial's scaled budgets moved by -25 to +5 ps, and the response outputs' went to 875 ps so that no
port has more time inside the bank at 900 MHz than at 800 MHz. The review (SG-4) then found the kept minimums 3.7
to 14.5 ps from the trial's flat hold figures on the inputs, under the rule's 25 ps, and they were rebudgeted too,
for both grades (inputs 30, 25 and 30 ps, outputs 70, 15, 5 and 0 ps, scan -15 and 55 ps in ``shift``). A build on the
new maximums alone was replaced before its flat run. The build on both (bank R10, top R18, flat 8) closed with flat
setup +27.5 ps at 900 MHz and +62.0 ps at 800 MHz, and every flat figure inside both grades' budgets, the closest
hold 17.8 ps above its minimum (``binv_credit``, 47.8 ps against 30 ps).

Clock targets
-------------

``make clock-skew`` printed its figures and judged none (SG-6). With the plan's targets judged, R10 failed two of them: the bank's register skew, 34.7 ps at SS and 28.8 ps at FF against 25 ps, and the bank pins'
spread, 2.6 ps against 2 ps. The bank's balance sized only its seven hubs and the cells below them. The builder's
416 leaf buffers and clock-gate copies under them, which drive the registers, kept their sizes and sat up to 30 ps
apart under one hub, while the registers under each one agreed within 2 ps. The sizes are also not ordered by
delay (a BUFx6f drove its registers 2.6 ps earlier than a BUFx8, and gates above ICGx3 mostly slowed theirs). A new
step times every size of every cell from the hubs down and keeps the one that brings its registers nearest the
bank's mean at both corners.

.. list-table:: Bank alone at 900 MHz, final layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before (R10)
     - Below the hubs only
     - From the hubs down (R11)
   * - Register skew at SS / FF
     - 34.7 / 28.8 ps
     - 37.2 / 28.1 ps
     - 23.4 / 19.8 ps
   * - Mean register arrival at SS / FF
     - 191.2 / 121.1 ps
     - 178.9 / 115.7 ps
     - 189.3 / 117.7 ps
   * - Setup at SS, flow's final report
     - +21.5 ps
     - +34.0 ps
     - +35.5 ps
   * - Hold at FF, flow's final report
     - +6.3 ps
     - +6.9 ps
     - +6.4 ps

The step resized 262, 172 and 43 cells in its three passes. It made some hubs weaker (``clkbuf_north`` is a BUFx4
where it was a BUFx16f), which the corners' timing covers but which varies more with the wire. The bank pins now
spread 0.9 ps. The top's trunk input slew then read 61.7 ps at SS against the plan's 60 ps (55.9 ps in R18), with
the same trunk route to within a few hundred nm of wire and a few vias. Its three trunk nets carry 1.4 to 1.9 fF
more than in R18, and routing them at three times the spacing instead of twice changed nothing, so the extra load
does not come from the neighbouring tracks. The miss stands in the open items, and ``make clock-skew`` fails on it.

Sign-off of the one layout
--------------------------

Both levels of R11/R19 passed whole sign-off runs at both frequencies on the working build (``sf_bank`` 28,
``sf_bank_900`` 28, ``snoop_filter`` 29 and ``snoop_filter_900`` 29 passed, run with ``--record`` to renew
``runs/signoff.csv``). The first whole run of ``sf_bank_900`` failed ``power`` and ``ir``:

.. code-block:: text

   FAIL  power        2 of 3 items passed
         fail period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.111 ns;
         pass the bench that period in power.workload

The testbench takes its ``clk`` period from ``+period_ns``, so both 900 MHz configurations now run the workload
with ``+period_ns=1.111``. The first run of ``snoop_filter`` at 800 MHz then counted each bank at 20.56 mW, the
bank's power at 900 MHz: a configuration that names no report for a hardened block takes the latest run of it.
Each top configuration now names its own grade's bank report.

Measured
--------

Release 1.3 is its release run (bank R8, top R16, flat 6). Slack figures are sign-off's, at SS for setup and FF for
hold, flat ones from ``make flat-800`` and ``make flat-900``. The release run reproduced every figure of 2.0. Power and drop are at the typical corner on the
testbench's workload at the grade's period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (800 MHz)
     - 2.0 at 800 MHz
     - 2.0 at 900 MHz
   * - Bank setup, ``func``
     - +90.1 ps
     - +80.5 ps
     - +66.5 ps
   * - Bank worst setup path
     - ``u_rsp_queue.rsp_data[18]`` to ``rsp_data[18]``
     - ``u_rsp_queue.rsp_data[29]`` to ``rsp_data[29]``
     - the same
   * - Bank hold, ``func``
     - +6.4 ps
     - +6.2 ps
     - +6.2 ps
   * - Bank worst hold path
     - ``u_pipe.u_tag_row[39]`` into the tag SRAM
     - ``req_data[5]`` to ``u_queue.g_entry[3].entry_q[5]``
     - the same
   * - Top setup, ``func``
     - +115.7 ps
     - +127.8 ps
     - +93.3 ps
   * - Top worst setup path
     - ``rst_n`` to ``req3_ready``
     - ``rst_n`` to ``req1_ready``
     - ``rst_n`` to ``req1_ready``
   * - Top hold, ``func``
     - +3.8 ps (``req2_flit[30]``)
     - +5.2 ps
     - +5.2 ps (``req1_flit[16]`` to ``gen_port[1].u_ingress.skid_q[16]``)
   * - Top setup, ``shift``
     - +205.1 ps
     - +313.3 ps
     - +174.3 ps
   * - Flat setup at SS, ``func``
     - +57.0 ps
     - +69.6 ps
     - +35.1 ps (``rst_n`` to ``req1_ready``)
   * - Flat hold at FF, ``func``
     - +6.5 ps
     - +5.9 ps
     - +5.9 ps (``rst_n`` to ``req3_ready``)
   * - Flat setup at SS, ``shift``
     - +205.1 ps
     - +310.0 ps
     - +171.0 ps
   * - Routed cells, bank / top
     - 18,317 / 34,978
     - 18,512 / 35,275
     - the same
   * - LVT cells, bank / top
     - 539 / 2,915
     - 495 / 2,680
     - the same
   * - SLVT share, bank / top
     - 0.9% (173) / 5.2% (1,811)
     - 1.0% (191) / 6.9% (2,439)
     - the same
   * - Hold cells, bank / top
     - 416 / 1,906
     - 530 / 1,923
     - the same
   * - Utilization placed, bank / top
     - 61.16% / 78.83%
     - 61.19% / 78.80%
     - the same
   * - Bank power, leakage
     - 18.39 mW, 0.396 mW
     - 18.33 mW, 0.397 mW
     - 20.56 mW, 0.397 mW
   * - Block power, top's own leakage
     - 153.27 mW, 0.033 mW
     - 152.96 mW, 0.040 mW
     - 171.60 mW, 0.040 mW
   * - Drop, bank alone, VDD / VSS
     - 0.350% / 0.403%
     - 0.350% / 0.403%
     - 0.393% / 0.452%
   * - Drop, top alone, VDD / VSS
     - 0.308% / 0.334%
     - 0.300% / 0.348%
     - 0.337% / 0.391%
   * - Combined drop, VDD / VSS
     - 1.110% (``u_bank7``) / 0.671%
     - 1.107% (``u_bank7``) / 0.669%
     - 1.242% (``u_bank7``) / 0.750%
   * - Top's own cells in the combined run, VDD / VSS
     - 1.081% / 1.108% (release 1.2)
     - 0.783% / 1.005%
     - 0.880% / 1.131%
   * - Bank register skew at SS / FF, alone
     - 31.9 ps at SS
     - 23.4 / 19.8 ps
     - the same
   * - Bank mean register arrival at SS, bank's view
     - 179.0 ps
     - 184.7 ps
     - the same
   * - Mean arrival of all registers at SS / FF, flat
     - 357.7 ps
     - 368.0 / 248.7 ps
     - the same
   * - Bank pins' spread at SS, trunk input slew
     - 1.6 ps, under 60 ps
     - 0.9 ps, 61.7 ps
     - the same
   * - Latency, throughput
     - 8 cycles, 3.079 lookups a cycle
     - 8 cycles, 3.079
     - the same (in cycles)
   * - Spare cells, bank / top
     - 264 / 346 and 8 revision pairs, 11 used, 335 left
     - 264 / 322 and 8 revision pairs, none used
     - the same

Worse figures, with their causes:

* Bank sign-off setup at 800 MHz, +90.1 to +80.5 ps on the response outputs: the flow closes at 1.111 ns and stops repairing once every path meets that period, and the response outputs gain only 14 ps from the 800 MHz budgets, since their 900 MHz budget was raised to keep the bank's time inside no larger than at 800 MHz.
* Bank hold at FF, +6.4 to +6.2 ps, stays at the ECO stage's aim of 6 ps. The bank's hold cells rose from 416 to 530, because the rebudgeted minimums ask the bank's inputs for 15 to 25 ps more hold.
* Flat hold at FF, +6.5 to +5.9 ps: the worst end is now the port-to-port path ``rst_n`` to ``req3_ready``, whose own hold check counts both ends from one reference. Release 1.3's worst was inside a bank. Why the path lost 0.6 ps was not traced.
* Top SLVT share, 5.2% to 6.9%: the top's repair at 1.111 ns. It stays far under 25%.
* Power at 900 MHz, +12%, and drops, +12%: the clock. The combined drop at 900 MHz is 1.242% of the 2%, and the top's own cells 1.131% of their 1.4%.
* Flat setup in ``shift``, +205.1 to +171.0 ps at 900 MHz: the crossings between ``clk`` and ``ring_clk`` are bounded by one ``clk`` period, 1.111 ns in the grade.
* Bank mean register arrival at SS in the bank's timing view, 179.0 to 184.7 ps (186.6 ps in R10, so the new sizing step moved it by -1.9 ps). The cause was not traced. The top balances its own registers against this mean, and flat timing includes it.
* Trunk input slew, 61.7 ps against the plan's 60 ps (see Clock targets).

Points carried from release 1.3
-------------------------------

* Release 1.3's change configuration allowed one cell added and one removed, because sign-off counted the revision's tie swap. Release 2.0 is new base layers with no frozen start, so no such allowance stands in any configuration.
* Sign-off's DRC draws a sample of windows. ``scripts/drc_windows`` lists the ones a run drew from its window GDS files, and the run record Release 2.0 gives the release run's list by region.
* The top's spare stage placed 14 clusters on the new netlist, each with its full mix of 19 gates and its flops, none used. Cluster 5 of release 1.3, which had no NOR2, NAND3, OAI21 or AO22 left, does not carry over.

Not run or not judged: the DRC deck ran on a draw of windows (the release run names them), and the kit has no LVS
deck. Every timing, drop and power figure rests on the typical-only SRAM views.
