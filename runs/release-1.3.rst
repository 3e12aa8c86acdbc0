Release 1.3
===========

Release 1.3 is commit ``a080003``. It is release 1.2's base layers with a metal-only change of the top that adds
CONTROL bit 2, INGRESS_HOLD, and sets the revision to 0x01 (run record Ingress hold). Release 1.2's RTL, testbench,
scripts and sign-off configurations are unchanged, so the one command first rebuilds and signs off release 1.2
and then makes and signs off the change. It was cloned into an empty folder beside the specification's lock, with
no build folder, and built and signed off there with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout a080003
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

``SIGNOFF_JOBS`` sets only how many checks a sign-off run takes at once. The three whole sign-off runs of
``make signoff`` are the release runs: ``signoff run signoff/sf_bank.toml --release --out build/signoff/sf_bank``,
the same for ``snoop_filter``, and ``signoff run signoff/snoop_filter_hold.toml --release --out
build/signoff/snoop_filter_hold`` for the changed top.

A first release run on ``6a3a036`` passed with the same verdicts and figures, but its ``make hold-views`` copied
the changed top's hand-off views to ``/snoop_filter_1.3`` instead of ``build/handoff/snoop_filter_1.3``: the
folder was named from a variable that the top Makefile sets only after it includes the change's rules. ``a080003``
fixes that alone, and the release run was made again on it. Its steps and their times, from
``build/signoff/steps.txt``:

.. code-block:: text

   signoff: sf_bank-final exit 0, 108 s
   signoff: sf_bank-views exit 0, 10 s
   signoff: snoop_filter-final exit 0, 375 s
   signoff: views exit 0, 11 s
   signoff: sf_bank-equiv exit 0, 4 s
   signoff: snoop_filter-equiv exit 0, 5 s
   signoff: sf_bank-signoff exit 0, 393 s
   signoff: snoop_filter-signoff exit 0, 1011 s
   signoff: checks exit 0, 236 s
   signoff: flat-timing exit 0, 81 s
   signoff: bank-budgets exit 0, 1 s
   signoff: clock-skew exit 0, 20 s
   signoff: ir-combined exit 0, 4 s
   signoff: hold-final exit 0, 127 s
   signoff: hold-views exit 0, 20 s
   signoff: hold-signoff exit 0, 1421 s
   signoff: hold-checks exit 0, 407 s
   signoff: hold-flat exit 0, 99 s
   signoff: every step passed

The steps took 72 minutes in all, and CI ran beside them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter-hold: 32 passed; not applicable: antenna, rebuilt

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``). The rows of
``snoop_filter-hold`` come from a whole recording run on the working build (run record Ingress hold).

Same databases
--------------

The netlists, DEFs, GDS and spare lists of both levels of release 1.2 are byte-identical to those of the release
1.2 run, whose hashes ``eco/release-1.2.sha256`` holds and the ECO stage checked before it started. The change's
files are byte-identical to those of the working build:

.. code-block:: text

   sf_bank/final/sf_bank.def            sha256 33b448b1336e90a7  identical
   sf_bank/final/sf_bank.gds            sha256 b922e9325ae3537d  identical
   snoop_filter/final/snoop_filter.def  sha256 2937bb2bf11430e7  identical
   snoop_filter/final/snoop_filter.gds  sha256 df2f1eecbd0200f0  identical
   hold/synth/snoop_filter.v            sha256 ef9bfaaf6595fd6d  identical
   hold/final/snoop_filter.v            sha256 9aaf34f03dfbe5e8  identical
   hold/final/snoop_filter.def          sha256 aa98bd938ab6790d  identical
   hold/final/snoop_filter.gds          sha256 b8eab546b87ff3ad  identical
   hold/eco/used_spares.txt             sha256 c6bc86366d805fc2  identical

Excerpts of the changed top's sign-off
--------------------------------------

.. code-block:: text

   frozen  base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0,
           layer/V5 layer/M6 layer/V6 layer/M7 layer/V7 layer/M8 layer/V8 layer/M9 0 changes each
   goals   cells_added 1 (at most 1), cells_removed 1 (at most 1), cells_resized 0 (at most 0),
           cells_moved 0 (at most 0), nets_rerouted 31 (at most 31), die_area_um2 94094 (at most 94095),
           bench_lookups_per_cycle 3.079 (at least 2.5), bench_max_bank_latency_cycles 8 (at most 12)
   equiv   210 of 210 outputs and 7075 of 7075 registers' next states proved equal to the synthesised netlist
   faults  hold_flop_scan_enable_tied: the command exited with 2 and printed 'FAIL build/hold/checks/scan/snoop_filter.log'
           revision_on_old_tie: caught by equiv:registers: 1 of 7075 registers' next states differ from the
             synthesised netlist: u_node0.result_data_q[0]
           port_3_ungated: caught by equiv:outputs: 1 of 210 outputs differ from the synthesised netlist: req3_ready
   slack   output_setup/func/SS 0.11567 ns, rst_n to req3_ready
           hold/func/FF 0.003785 ns, req2_flit[30] to gen_port[2].u_ingress.skid_q[30]$_SDFF_PP0_/D
           setup/shift/SS 0.20508 ns
   ir      drop/VDD 0.30829 %, drop/VSS 0.334 % (at most 1.4)
   power   153.27 mW
   drc     0 violations beyond the stock classes on 194 of 966 windows

Own checks of the changed top
-----------------------------

.. code-block:: text

   SCAN chain 4: 6290 flops, not inverting, arrived after exactly 6290 shifts   (make hold-scan)
   PASS  used spares connected: 12 used spares, each input on a function net and each output loaded
   PASS  revision: 8 bits, each on one of its two tie cells, reads 0x01             (make hold-spares)
   SLVT share 5.2% (limit 25%): ok                                                  (make hold-slvt)
   RESET_X PASS (three runs, on the patched RTL)                                    (make hold-reset-x)
   PASS  bank 0 .. 7: 8 cycles (limit 12)                                           (make hold-latency)
   flat func_SS setup_worst_ps 57.0, shift_SS 205.1, func_FF hold_worst_ps 6.5      (make hold-flat)
   check_budgets: pass, clock-skew: pass, combined drop 1.110 % VDD at u_bank7, 0.671 % VSS

The new paths (``make hold-paths``) are those of the plan's table, to the tenth of a picosecond.

Not run
-------

* The bank is release 1.2's and was not changed, so its sign-off is release 1.2's, run again here.
* Sign-off's DRC ran on its draw of 194 of the top's 966 windows, so the changed foot is not certain to be in it.
  The router's rule check of the whole changed layout (``final: 0 antenna violations, 0 wiring faults, 0 rule
  violations``) covers the routing rules there.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte. Their DEFs, netlists and GDS were.
* CI on ``a080003`` passed on a clean clone with an empty home folder in 675 s, beside the release run.
