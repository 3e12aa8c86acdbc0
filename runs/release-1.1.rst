Release 1.1
===========

Release 1.1 is commit ``c7cef90``. It adds to release 1.0 the clock distributions of both levels designed from
their floorplans (run record Clock distribution), with the RTL, the testbench, the outlines, the pins and the
budgets unchanged. It was cloned into an empty folder beside the specification's lock, with no build folder, and
built and signed off there in one command, with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout c7cef90
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT make signoff SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes the two whole sign-off runs of ``make signoff`` release runs: ``signoff run
signoff/sf_bank.toml --release --out build/signoff/sf_bank`` and then the same for ``snoop_filter`` with
``--out build/signoff/snoop_filter``. The steps and their times, from ``build/signoff/steps.txt``, 123
minutes in all:

.. code-block:: text

   signoff: sf_bank-final exit 0, 273 s
   signoff: sf_bank-views exit 0, 14 s
   signoff: snoop_filter-final exit 0, 927 s
   signoff: views exit 0, 27 s
   signoff: sf_bank-equiv exit 0, 11 s
   signoff: snoop_filter-equiv exit 0, 14 s
   signoff: sf_bank-signoff exit 0, 1606 s
   signoff: snoop_filter-signoff exit 0, 4007 s
   signoff: checks exit 0, 347 s
   signoff: flat-timing exit 0, 117 s
   signoff: bank-budgets exit 0, 1 s
   signoff: clock-skew exit 0, 33 s
   signoff: ir-combined exit 0, 7 s
   signoff: every step passed

Release 1.0 is rebuilt the same way from ``561f3df``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared their figures with the committed ``runs/signoff.csv`` (check ``record``), which
recording runs on the working build of ``ab8c319`` had written from the same layouts: the synthesized netlists
and final DEFs of both levels in the clean clone are byte-identical to those of bank R7 and top R14. The top's
power in that file is still the 154.757 mW recorded before release 1.0, because a recording run limited with
``--only`` cannot count the banks' power; the release run's 152.62 mW lies within 2% of it.

Excerpts
--------

``sf_bank``:

.. code-block:: text

   coverage lines: 98.206 % (at least 90), 438 of 446 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/sf_bank/coverage/uncovered.txt
   coverage branches: 96.933 % (at least 90), 158 of 163 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/sf_bank/cover
   mutants all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent); see build/signoff/sf_bank/mutants/mutants.csv
   ir drop/VDD: 0.35029 % (at most 0.6), 2.45 mV at u_tag_hi.u_macro (8.36, 21.168)
   ir drop/VSS: 0.40271 % (at most 0.6), 2.82 mV at u_tag_hi.u_macro (8.36, 20.784)
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/sf_bank/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   drc note: the deck ran on 36 of the die's 90 windows; --seed draws others
   drc note: 7373 markers lie in 6 rules that stock blocks break too, and are not judged
   slack output_setup/func/SS: 0.078504 ns (at least 0), u_rsp_queue.rsp_data[4]$_SDFF_PP0_/QN to rsp_data[4]
   slack setup/func/SS: 0.10461 ns (at least 0), u_queue.g_entry[0].entry_q[31]$_DFF_P_/QN to clone_3_u_queue_g_entry_2__u_entry_gate_u_icg/ENA
   slack hold/func/FF: 0.006141 ns (at least 0), u_walker.row_presence[16]$_DFF_P_/QN to u_presence.u_macro/wd_in[16]
   slack setup/shift/SS: 4.4727 ns (at least 0), scan_in[0] to u_prefix_table.g_entry[62].count_q[6]$_SDFF_PP0_/SI
   goals die_area_um2: 8721 (at most 8722)
   record hold_slack_ns: 0.006141, recorded as 0.006141 (within 0.025)
   record power_mw: 18.317, recorded as 18.317 (within 0.366)
   record setup_slack_ns: 0.078504, recorded as 0.078504 (within 0.025)
   record timed_endpoints: 16534, recorded as 16628 (within 333)

``snoop_filter``:

.. code-block:: text

   coverage lines: 99.055 % (at least 90), 839 of 847 covered; not rtl/sf_bank_pipe.sv:450, rtl/sf_bank_pipe.sv:451, rtl/sf_walker.sv:131, rtl/sf_walker.sv:132 and 4 more; see build/signoff/snoop_filter/coverage/uncovered.txt
   coverage branches: 98.485 % (at least 90), 325 of 330 covered; not rtl/sf_bank_pipe.sv:446 (else), rtl/sf_bank_pipe.sv:447 (cond_then), rtl/sf_bank_pipe.sv:450 (case), rtl/sf_walker.sv:131 (if) and 1 more; see build/signoff/snoop_filter/
   mutants all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/snoop_filter/mutants/mutants.csv
   ir drop/VDD: 0.30614 % (at most 1.4), 2.14 mV at clk_trunk_centre (103.194, 219.51)
   ir drop/VSS: 0.35157 % (at most 1.4), 2.46 mV at clk_trunk_centre (103.194, 219.24)
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells: 0 cells differ between the GDS and the database
   drc deck: ran 258 rules; markers in build/signoff/snoop_filter/drc/violations.txt
   drc note: the deck ran on 194 of the die's 966 windows; --seed draws others
   drc note: 75109 markers lie in 11 rules that stock blocks break too, and are not judged
   slack setup/func/SS: 0.1004 ns (at least 0), rst_n to clone_2_gen_port_0__u_ingress_u_head_gate_u_icg/ENA
   slack hold/func/FF: 0.001865 ns (at least 0), req3_flit[36] to gen_port[3].u_ingress.skid_q[36]$_SDFF_PP0_/D
   slack setup/shift/SS: 0.2471 ns (at least 0), gen_pair[1].u_node.command_q[6]$_DFF_P_/QN to gen_pair[1].u_counters.u_counters.fold_total_q[7]$_SDFF_PP0_/D
   clocks port_skew/func/SS/clk: 0.017988 ns (at most 0.0625), gen_port[0].u_ingress.skid_q[50]$_SDFF_PP0_/CLK at 0.3813, mean 0.3633; 0 of 862 port registers over
   clocks slew/func/TT: 38.462 ps (at most 60), u_binv_arb.gen_buffer[5].gen_entry[0].entry_q[9]$_SDFF_PP0_/CLK; 0 of 7074 pins over
   goals bench_lookups_per_cycle: 3.079 (at least 2.5)
   goals bench_max_bank_latency_cycles: 8 (at most 12)
   goals die_area_um2: 94094 (at most 94095)
   record hold_slack_ns: 0.001865, recorded as 0.001865 (within 0.025)
   record power_mw: 152.62, recorded as 154.76 (within 3.1)
   record setup_slack_ns: 0.1004, recorded as 0.1004 (within 0.025)

Own checks
----------

.. code-block:: text

   SCAN chain 0: 7456 flops, not inverting, arrived after exactly 7456 shifts   (chains 1 to 3 alike)
   SCAN chain 4: 6289 flops, inverting, arrived after exactly 6289 shifts
   SCAN chain 5: 785 flops, inverting, arrived after exactly 785 shifts
   SCAN PASS                                                                     (bank: four chains of 932)
   RESET_X 0 unknown samples on 0 signals, RESET_X PASS                          (three resets, both clocks)
   utilization 56.01% (56% +- 0.5): ok                                           (bank floorplan)
   SLVT share 0.8% (limit 25%): ok                                               (bank, 142 of 18,292 final cells)
   SLVT share 5.6% (limit 25%): ok                                               (top, 1,934 of 34,381)
   flat: func_SS setup_worst_ps 67.0, func_FF hold_worst_ps 6.2, shift_SS setup_worst_ps 247.2, verdict pass
   check_budgets: pass                   (closest setup binv_valid 726.6 of 875 ps, closest hold req_data 52.5 against 50 ps)
   clock-skew: flat SS clk all_registers 36113 min 343.2 mean 358.4 max 385.2 skew 42.0; trunk input slew at most 57.8 ps
   ir-combined: VDD 1.102 % at u_bank7, VSS 0.673 % at u_bank0; top's own cells 0.939 % VDD, 1.175 % VSS; verdict pass
   signoff: every step passed

Both equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)`` with ``scan_en`` at 0, and the four-state reset,
utilization, latency and SLVT checks passed.

Not run or not checked
----------------------

* The SRAM views are typical only, so every timing, drop and power figure through an SRAM is an estimate.
* Sign-off's DRC runs on a draw of windows (36 of 90 windows at the bank, 194 of 966 at the top), and the kit has no LVS deck: sign-off traces metal and
  vias to the cells' pins, and the top to the bank pins only. Sign-off's routing check holds the trunk's nets to
  the LEF's spacing, not to their double-spacing rule.
* No release bar of our own is configured: the sign-off configurations list no ``[[fault]]``, no
  ``[[extra_bench]]`` and no ``[[rebuilt]]`` view.
* CI ran on the same commit in a clean clone of its own with an empty home folder (``.ci/run``): it passed in 19
  minutes 40 seconds beside the release run.
