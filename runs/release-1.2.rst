Release 1.2
===========

Release 1.2 is commit ``a0db4ce``. It adds to release 1.1 spare cells at both levels and a revision field that a
metal-only change sets (run record Spare cells and revision), with the testbench, the outlines, the pins and the
budgets unchanged and the RTL changed only for the revision wrapper. It was cloned into an empty folder beside the
specification's lock, with no build folder, and built and signed off there in one command, with an empty home
folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout a0db4ce
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT make signoff SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes the two whole sign-off runs of ``make signoff`` release runs: ``signoff run
signoff/sf_bank.toml --release --out build/signoff/sf_bank`` and then the same for ``snoop_filter`` with
``--out build/signoff/snoop_filter``.

The release run was made twice on that commit, each time from a clean clone with an empty build folder. The first
run took 157 minutes and passed with the figures below; its machine was then replaced, and its build folder with
it. The second run, on the replacement machine, gave the same verdicts and the same figures to the last digit
that sign-off prints (its ``record`` check reads setup and hold at both levels and the bank's power exactly as recorded), and is the one whose
excerpts and times are given here. Its steps and their times, from ``build/signoff/steps.txt``, 114 minutes in
all:

.. code-block:: text

   signoff: sf_bank-final exit 0, 162 s
   signoff: sf_bank-views exit 0, 8 s
   signoff: snoop_filter-final exit 0, 568 s
   signoff: views exit 0, 20 s
   signoff: sf_bank-equiv exit 0, 9 s
   signoff: snoop_filter-equiv exit 0, 9 s
   signoff: sf_bank-signoff exit 0, 1585 s
   signoff: snoop_filter-signoff exit 0, 3978 s
   signoff: checks exit 0, 342 s
   signoff: flat-timing exit 0, 104 s
   signoff: bank-budgets exit 0, 0 s
   signoff: clock-skew exit 0, 30 s
   signoff: ir-combined exit 0, 7 s
   signoff: every step passed

Release 1.1 is rebuilt the same way from ``c7cef90``, and release 1.0 from ``561f3df``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared their figures with the committed ``runs/signoff.csv`` (check ``record``), which
recording runs on the working build had written from the same layouts. The synthesized netlists and final DEFs of
both levels in the first release run were byte-identical to those of that working build (bank R8, top R15), and
the working build made again on the replacement machine is byte-identical to the second release run (section
Same databases). The top's power in that file is still the 154.76 mW recorded before release 1.0, because a
recording run limited with ``--only`` cannot count the banks' power; the release run's 153.27 mW lies within 2%
of it.

Excerpts
--------

``sf_bank``:

.. code-block:: text

   coverage lines: 98.206 % (at least 90), 438 of 446 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/sf_bank/coverage/uncovered.txt
   coverage branches: 96.933 % (at least 90), 158 of 163 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/sf_ban
   mutants all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent); see build/signoff/sf_bank/mutants/mutants.csv
   ir drop/VDD: 0.35029 % (at most 0.6), 2.45 mV at u_tag_hi.u_macro (8.36, 21.168)
   ir drop/VSS: 0.40271 % (at most 0.6), 2.82 mV at u_tag_hi.u_macro (8.36, 20.784)
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/sf_bank/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   drc note: the deck ran on 36 of the die's 90 windows; --seed draws others
   drc note: 7175 markers lie in 8 rules that stock blocks break too, and are not judged
   slack output_setup/func/SS: 0.090131 ns (at least 0), u_rsp_queue.rsp_data[18]$_SDFF_PP0_/QN to rsp_data[18]
   slack setup/func/SS: 0.097676 ns (at least 0), u_prefix_table.g_entry[8].count_q[0]$_SDFF_PP0_/QN to u_pipe.mode[1]$_SDFFE_PP0P_/D
   slack hold/func/FF: 0.006449 ns (at least 0), u_pipe.u_tag_row[39]$_DFF_P_/QN to u_tag_lo.u_macro/wd_in[39]
   slack setup/shift/SS: 4.4812 ns (at least 0), scan_in[3] to u_binv_queue.binv_data[28]$_SDFF_PP0_/SI
   goals die_area_um2: 8721 (at most 8722)
   record hold_slack_ns: 0.006449, recorded as 0.006449 (within 0.025)
   record power_mw: 18.391, recorded as 18.391 (within 0.368)
   record setup_slack_ns: 0.090131, recorded as 0.090131 (within 0.025)
   record timed_endpoints: 16562, recorded as 16628 (within 333)

``snoop_filter``:

.. code-block:: text

   coverage lines: 99.055 % (at least 90), 839 of 847 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/snoop_filter/coverage/uncovered.txt
   coverage branches: 98.485 % (at least 90), 325 of 330 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/snoop_
   mutants all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/snoop_filter/mutants/mutants.csv
   ir drop/VDD: 0.30829 % (at most 1.4), 2.16 mV at clk_trunk_lower (103.194, 115.83)
   ir drop/VSS: 0.334 % (at most 1.4), 2.34 mV at _25371_ (103.491, 219.24)
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/snoop_filter/drc/violations.txt
   drc note: the deck ran on 194 of the die's 966 windows; --seed draws others
   drc note: 75837 markers lie in 12 rules that stock blocks break too, and are not judged
   slack setup/func/SS: 0.18969 ns (at least 0), binv_ready to u_binv_arb.count_q[13]$_SDFF_PP0_/D
   slack output_setup/func/SS: 0.11614 ns (at least 0), rst_n to req3_ready
   slack hold/func/FF: 0.003995 ns (at least 0), req2_flit[30] to gen_port[2].u_ingress.skid_q[30]$_SDFF_PP0_/D
   slack setup/shift/SS: 0.20508 ns (at least 0), gen_pair[1].u_node.command_q[4]$_DFF_P_/QN to gen_pair[1].u_counters.u_counters.fold_total_q[22]$_SDFF_PP0_/D
   clocks port_skew/func/SS/clk: 0.011131 ns (at most 0.0625), u_rsp_xbar.read_index_q[7]$_SDFF_PP0_/CLK at 0.3709, mean 0.3598; 0 of 862 port registers over
   clocks slew/func/TT: 40.255 ps (at most 60), spare12_flop3/CLK; 0 of 7120 pins over
   goals bench_lookups_per_cycle: 3.079 (at least 2.5)
   goals bench_max_bank_latency_cycles: 8 (at most 12)
   goals die_area_um2: 94094 (at most 94095)
   record hold_slack_ns: 0.003995, recorded as 0.003995 (within 0.025)
   record power_mw: 153.27, recorded as 154.76 (within 3.1)
   record setup_slack_ns: 0.11614, recorded as 0.11614 (within 0.025)

Own checks
----------

.. code-block:: text

   SCAN chain 0: 7456 flops, not inverting, arrived after exactly 7456 shifts   (chains 1 to 3 alike)
   SCAN chain 4: 6289 flops, inverting, arrived after exactly 6289 shifts
   SCAN chain 5: 785 flops, inverting, arrived after exactly 785 shifts
   SCAN PASS                                                                     (bank: four chains of 932)
   RESET_X 0 unknown samples on 0 signals, RESET_X PASS                          (three resets, both clocks)
   utilization 56.01% (56% +- 0.5): ok                                           (bank floorplan)
   SLVT share 0.9% (limit 25%): ok                                               (bank, final cells)
   SLVT share 5.2% (limit 25%): ok                                               (top, final cells)
   PASS  every planned spare present: 264 cells                                  (bank; top 362 with 16 revision cells)
   PASS  inputs tied: every input of 331 spares on its cluster's tie cell (15 tie cells)         (top)
   PASS  flops clocked: the clock pins of 46 spare flops on clock tree nets                      (top)
   PASS  revision: 8 bits, each on one of its two tie cells, reads 0x00
   SPARES PASS                                                                   (both levels)
   PASS  bank 0: 8 cycles (limit 12)                                             (banks 1 to 7 alike)
   flat: func_SS setup_worst_ps 56.5, func_FF hold_worst_ps 6.5, shift_SS setup_worst_ps 205.1, verdict pass
   check_budgets: pass   (closest setup scan_in 5113.2 of 5250 ps, rst_n 722.6 of 875; closest hold req_data 52.5 against 50)
   clock-skew: flat SS clk all_registers 36335 min 342.5 mean 357.7 max 381.2 skew 38.7; trunk input slew at most 58.4 ps
   clock-skew: bank pins u_bank0/clk 180.3 to u_bank7/clk 178.7 ps at SS; sf_bank SS registers 3752 skew 32.6
   ir-combined: VDD 1.110 % at u_bank7, VSS 0.671 % at u_bank1; top's own cells 1.081 % VDD, 1.108 % VSS; verdict pass
   signoff: every step passed

Both equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)`` with ``scan_en`` at 0. The bank's register skew
of 32.6 ps counts the 24 spare flops; over the 3,728 functional registers it is 31.9 ps (run record Spare cells
and revision).

Same databases
--------------

The next job, a functional change in metal only, starts from the final databases of this release. The working
build on the replacement machine (``make views`` at ``59ea2ab``, whose flow and inputs are those of ``a0db4ce``)
was compared file by file with the second release run:

.. code-block:: text

   sf_bank/synth/sf_bank.v                  sha256 eec15f8a030dea10  identical
   snoop_filter/synth/snoop_filter.v        sha256 e2dc01a3c277aca1  identical
   sf_bank/final/sf_bank.v                  sha256 18a4908f912a5492  identical
   snoop_filter/final/snoop_filter.v        sha256 c1ffcecc15a8f0b4  identical
   sf_bank/final/sf_bank.def                sha256 33b448b1336e90a7  identical
   snoop_filter/final/snoop_filter.def      sha256 2937bb2bf11430e7  identical
   sf_bank/final/sf_bank.gds                sha256 b922e9325ae3537d  identical
   snoop_filter/final/snoop_filter.gds      sha256 df2f1eecbd0200f0  identical
   sf_bank/spares.txt                       sha256 87360caf95c028b3  identical
   snoop_filter/spares.txt                  sha256 392a1c8b82d277be  identical

Not run or not checked
----------------------

* The SRAM views are typical only, so every timing, drop and power figure through an SRAM is an estimate.
* Sign-off's DRC runs on a draw of windows (36 of 90 windows at the bank, 194 of 966 at the top), and the kit has
  no LVS deck: sign-off traces metal and vias to the cells' pins, and the top to the bank pins only. Sign-off's
  routing check holds the trunk's nets to the LEF's spacing, not to their double-spacing rule.
* No release bar of our own is configured: the sign-off configurations list no ``[[fault]]``, no
  ``[[extra_bench]]`` and no ``[[rebuilt]]`` view.
* No metal-only change was made with the spares: the spare check holds them to the plan in the final layouts,
  and the run record Spare cells and revision shows the chain tracer accepting a spare flop put into a chain by
  hand, but no change has been rerouted in metal.
* The ``.odb`` databases were not compared byte for byte; the DEFs, netlists and GDS written from them were.
