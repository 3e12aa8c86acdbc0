Release 1.0
===========

Release 1.0 is commit ``561f3df``. It was cloned into an empty folder beside the specification's lock, with no
build folder, and built and signed off there in one command, with an empty home folder and only the flow's
variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 561f3df
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT make signoff SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes the two whole sign-off runs of ``make signoff`` release runs: ``signoff run
signoff/sf_bank.toml --release --out build/signoff/sf_bank`` and then the same for ``snoop_filter`` with
``--out build/signoff/snoop_filter``, each with its own folder. The steps and their times, from
``build/signoff/steps.txt``, 146 minutes in all:

.. code-block:: text

   signoff: sf_bank-final exit 0, 361 s
   signoff: sf_bank-views exit 0, 28 s
   signoff: snoop_filter-final exit 0, 1168 s
   signoff: views exit 0, 36 s
   signoff: sf_bank-equiv exit 0, 13 s
   signoff: snoop_filter-equiv exit 0, 14 s
   signoff: sf_bank-signoff exit 0, 2100 s
   signoff: snoop_filter-signoff exit 0, 4437 s
   signoff: checks exit 0, 447 s
   signoff: flat-timing exit 0, 161 s
   signoff: bank-budgets exit 0, 0 s
   signoff: clock-skew exit 0, 41 s
   signoff: ir-combined exit 0, 11 s
   signoff: every step passed

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared their figures with the committed ``runs/signoff.csv`` (check ``record``), which the
rebuild in the working build had written from the same layouts: the final DEF and the synthesized netlists of both
levels in the clean clone are byte-identical to those of bank R6 and top R13. The top's power in that file is the
last whole run's 154.757 mW, because the recording run, limited with ``--only``, could not count the banks' power;
the release run's 154.99 mW lies within 0.2% of it.

Excerpts
--------

``sf_bank``:

.. code-block:: text

   slack setup/func/SS: 0.095042 ns (at least 0), u_prefix_table.g_entry[8].count_q[1]$_SDFF_PP0_/QN to u_pipe.mode[1]$_SDFFE_PP0P_/D
   slack hold/func/FF: 0.006381 ns (at least 0), u_walker.row_tag[31]$_DFF_P_/QN to u_tag_lo.u_macro/wd_in[31]
   slack setup/shift/SS: 4.4851 ns (at least 0), scan_in[2] to u_binv_queue.binv_data[17]$_SDFF_PP0_/SI
   slack hold/shift/FF: 0.006381 ns (at least 0), u_walker.row_tag[31]$_DFF_P_/QN to u_tag_lo.u_macro/wd_in[31]
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/sf_bank/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   drc note: the deck ran on 36 of the die's 90 windows; --seed draws others
   ir drop/VDD: 0.35029 % (at most 0.6), 2.45 mV at u_tag_hi.u_macro (8.36, 21.168)
   ir drop/VSS: 0.40271 % (at most 0.6), 2.82 mV at u_tag_hi.u_macro (8.36, 20.784)
   mutants all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent); see build/signoff/sf_bank/mutants/mutants.csv
   mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   coverage pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage lines: 98.206 % (at least 90), 438 of 446 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/sf_bank/coverage/uncovered.txt
   coverage branches: 96.933 % (at least 90), 158 of 163 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/sf_bank/coverage/uncovered.txt
   goals die_area_um2: 8721 (at most 8722)
   record listed: 0 figures are not in runs/signoff.csv (--record writes them)
   record measured: 0 recorded figures were not measured
   record cell_area_um2: 2638, recorded as 2638 (within 52.8)
   record hold_slack_ns: 0.006381, recorded as 0.006381 (within 0.025)
   record power_mw: 18.576, recorded as 18.576 (within 0.372)
   record setup_slack_ns: 0.076897, recorded as 0.076897 (within 0.025)

``snoop_filter``:

.. code-block:: text

   slack setup/func/SS: 0.052044 ns (at least 0), rst_n to clone_2_gen_port_0__u_ingress_u_head_gate_u_icg/ENA
   slack hold/func/FF: 0.008006 ns (at least 0), gen_pair[4].u_counters.u_counters.gen_counter[10].total_q[23]$_SDFF_PP0_/QN to gen_pair[4].u_counters.u_counters.gen_counter[8].total_q[23]$_SDFF_PP0_/SI
   slack setup/shift/SS: 0.2494 ns (at least 0), gen_pair[2].u_node.command_q[7]$_DFF_P_/QN to gen_pair[2].u_counters.u_counters.fold_total_q[8]$_SDFF_PP0_/D
   slack hold/shift/FF: 0.008006 ns (at least 0), gen_pair[4].u_counters.u_counters.gen_counter[10].total_q[23]$_SDFF_PP0_/QN to gen_pair[4].u_counters.u_counters.gen_counter[8].total_q[23]$_SDFF_PP0_/SI
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/snoop_filter/drc/violations.txt
   drc note: the deck ran on 194 of the die's 966 windows; --seed draws others
   drc note: 76210 markers lie in 12 rules that stock blocks break too, and are not judged
   ir drop/VDD: 0.30643 % (at most 1.4), 2.14 mV at clkbuf_leaf_16_clk (97.794, 437.13)
   ir drop/VSS: 0.40014 % (at most 1.4), 2.8 mV at clkbuf_leaf_22_clk (72.414, 4.32)
   mutants all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/snoop_filter/mutants/mutants.csv
   mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage lines: 99.055 % (at least 90), 839 of 847 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/snoop_filter/coverage/uncovered.txt
   coverage branches: 98.485 % (at least 90), 325 of 330 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/snoop_filter/coverage/uncovered.txt
   goals bench_lookups_per_cycle: 3.079 (at least 2.5)
   goals bench_max_bank_latency_cycles: 8 (at most 12)
   goals die_area_um2: 94094 (at most 94095)
   record listed: 0 figures are not in runs/signoff.csv (--record writes them)
   record measured: 0 recorded figures were not measured
   record cell_area_um2: 5270.9, recorded as 5270.9 (within 105)
   record hold_slack_ns: 0.008006, recorded as 0.008006 (within 0.025)
   record power_mw: 154.99, recorded as 154.76 (within 3.1)
   record setup_slack_ns: 0.052044, recorded as 0.052044 (within 0.025)


Own checks
----------

.. code-block:: text

   SCAN chain 0: 7456 flops, not inverting, arrived after exactly 7456 shifts   (chains 1 to 3 alike)
   SCAN chain 4: 6289 flops, inverting, arrived after exactly 6289 shifts
   SCAN chain 5: 785 flops, inverting, arrived after exactly 785 shifts
   SCAN PASS                                                                     (bank: four chains of 932)
   check_floorplan: all passed                                                   (both levels, frozen outlines)
   flat: func_SS setup_worst_ps 27.8, func_FF hold_worst_ps 6.3, shift_SS setup_worst_ps 249.3, verdict pass
   check_budgets: pass                                                           (closest setup req_valid 565.0 of 750 ps)
   ir-combined: VDD 1.116 % at u_bank7, VSS 0.673 % at u_bank1; top's own cells 0.830 % VDD, 1.216 % VSS; verdict pass
   signoff: every step passed

Both equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)`` with ``scan_en`` at 0, and the four-state reset,
utilization and latency checks passed (8 cycles to every bank, limit 12). The SLVT share is not a step of this
``make signoff``; ``scripts/slvt_share`` run by hand on the release build's final DEFs gave 0.6% (bank, 116 of 18,193
cells) and 6.4% (top, 2,300 of 35,736), against 25%, and ``make checks`` runs it from the next commit on.

Not run or not checked
----------------------

* The SRAM views are typical only, so every timing, drop and power figure through an SRAM is an estimate.
* Sign-off's DRC runs on a draw of windows (36 of 90 windows at the bank, 194 of 966 at the top), and the kit has no LVS deck: sign-off traces
  metal and vias to the cells' pins, and the top to the bank pins only.
* No release bar of our own is configured: the sign-off configurations list no ``[[fault]]``, no
  ``[[extra_bench]]`` and no ``[[rebuilt]]`` view.
* CI ran on the same commit in a clean clone of its own with an empty home folder (``.ci/run``): it passed in 17
  minutes 33 seconds alone, and in 23 minutes 54 seconds in an earlier run beside the release run.
