Release 2.2
===========

Release 2.2 is commit ``3a81bbc``. Its banks' response queue spends a returned credit in the cycle it arrives, so a
bank answers one lookup per cycle where release 2.1 answered 0.8, and both levels of both products are new layouts
on that change (run record Response credit loop). It was cloned into an empty folder beside the specification's
lock, with an empty build folder, and built and signed off there with an empty home folder and only the flow's
variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 3a81bbc
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=3

The eight whole sign-off runs of ``make signoff`` are the release runs: ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME`` for ``sf_bank``, ``sf_bank_900``, ``snoop_filter``, ``snoop_filter_900`` and the four
``_w256`` configurations. ``make release-2.0-identity`` is no longer one of its steps, since release 2.2's
layouts differ from release 2.0's by design. Its steps and their times, from ``build/signoff/steps.txt``, in the
order they ended:

.. code-block:: text

   signoff: sf_bank_w256-final exit 0, 413 s
   signoff: sf_bank_w256-views exit 0, 7 s
   signoff: sf_bank_w256-equiv exit 0, 8 s
   signoff: sf_bank-final exit 0, 465 s
   signoff: sf_bank-views exit 0, 12 s
   signoff: sf_bank-equiv exit 0, 10 s
   signoff: snoop_filter-final exit 0, 686 s
   signoff: views exit 0, 22 s
   signoff: snoop_filter-equiv exit 0, 5 s
   signoff: sf_bank_w256-signoff exit 0, 784 s
   signoff: sf_bank_w256_900-signoff exit 0, 799 s
   signoff: snoop_filter_w256-final exit 0, 108 s
   signoff: sf_bank_900-signoff exit 0, 665 s
   signoff: sf_bank-signoff exit 0, 681 s
   signoff: w256-views exit 0, 19 s
   signoff: checks exit 0, 648 s
   signoff: w256-flat-800 exit 2, 98 s
   signoff: w256-flat-900 exit 2, 119 s
   signoff: flat-800 exit 2, 118 s
   signoff: flat-900 exit 2, 124 s
   signoff: w256-checks exit 0, 503 s
   signoff: snoop_filter_w256-signoff exit 2, 1163 s
   signoff: snoop_filter_w256_900-signoff exit 2, 1212 s
   signoff: snoop_filter-signoff exit 0, 1298 s
   signoff: snoop_filter_900-signoff exit 0, 1180 s
   signoff: FAIL at flat-800 flat-900 snoop_filter_w256-signoff snoop_filter_w256_900-signoff w256-flat-800 w256-flat-900

The steps took 114 minutes in all, and CI ran beside them for the first 19. Six of the eight sign-off runs passed
in release mode. The two derivative tops failed on ``frozen`` alone, and the four flat steps failed on one own
check, ``make clock-skew``, and on nothing else (see Verdicts and Own checks).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_bank_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_bank_w256_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL snoop_filter_w256 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL snoop_filter_w256_900 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself [open: tool: sign-off 1.6d stops the frozen check ...]

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``), whose rows come from
whole recording runs on the working build (run record Response credit loop), and every figure equalled its row.
Each top read its own product's bank run at its own grade (``levels``).

The derivative tops are not signed off. Their ``[frozen]`` section holds the layout to the base top's final DEF of
the same build, and the command stops that check whenever the start equals the final DEF byte for byte, which
the derivative top's does by design. A release admits no open item, so the row ``snoop_filter_w256*:frozen`` in
``tb/pending``, whose reason starts 'tool:', leaves the verdict at FAIL. The assembly stage's byte compare stands
in, and every other check of both runs passed.

Same databases
--------------

The release run's files are identical to the working build's (bank R13 and W5, top R21 and W3), from which the
rows of ``runs/signoff.csv`` were recorded:

.. code-block:: text

   sf_bank/synth/sf_bank.v                  sha256 5c41819d19a5e688  identical
   sf_bank/final/sf_bank.v                  sha256 faea2ae54258d9cc  identical
   sf_bank/final/sf_bank.def                sha256 97b5b6554c618c1a  identical
   sf_bank/final/sf_bank.gds                sha256 562437cae4e35031  identical
   sf_bank/spares.txt                       sha256 ef92e033154a6169  identical
   sf_bank_w256/synth/sf_bank.v             sha256 dff6198ef2aa19c2  identical
   sf_bank_w256/final/sf_bank.v             sha256 8c35a895caffac6c  identical
   sf_bank_w256/final/sf_bank.def           sha256 f42a28aa778ac43c  identical
   sf_bank_w256/final/sf_bank.gds           sha256 0b11a159324b4392  identical
   sf_bank_w256/spares.txt                  sha256 9f28ed322273cc8c  identical
   snoop_filter/synth/snoop_filter.v        sha256 3428814674c777e4  identical
   snoop_filter/final/snoop_filter.v        sha256 e8146a12fbc15824  identical
   snoop_filter/final/snoop_filter.def      sha256 313d43cbc8a4c587  identical
   snoop_filter/final/snoop_filter.gds      sha256 d417b6746bb00600  identical
   snoop_filter/spares.txt                  sha256 838b23395f83e826  identical
   snoop_filter_w256/final/snoop_filter.v   sha256 e8146a12fbc15824  identical
   snoop_filter_w256/final/snoop_filter.def sha256 313d43cbc8a4c587  identical
   snoop_filter_w256/final/snoop_filter.gds sha256 d2c88ea72f349a36  identical
   snoop_filter_w256/spares.txt             sha256 838b23395f83e826  identical

Excerpts of the sign-off runs
-----------------------------

.. code-block:: text

   sf_bank               setup  output_setup/func/SS 0.077497 ns, u_rsp_queue.rsp_data[26]$_SDFF_PP0_/QN to rsp_data[26]
                         hold   hold/func/FF 0.006208 ns, u_pipe.u_tag_row[63]$_DFF_P_/QN to u_tag_lo.u_macro/wd_in[63]
                         ir     drop/VDD 0.35 %, drop/VSS 0.40243 %; power 18.28 mW
   sf_bank_900           setup  output_setup/func/SS 0.063497 ns, u_rsp_queue.rsp_data[26]$_SDFF_PP0_/QN to rsp_data[26]
                         hold   hold/func/FF 0.006208 ns, u_pipe.u_tag_row[63]$_DFF_P_/QN to u_tag_lo.u_macro/wd_in[63]
                         ir     drop/VDD 0.39243 %, drop/VSS 0.45114 %; power 20.51 mW
   sf_bank_w256          setup  output_setup/func/SS 0.091304 ns, u_rsp_queue.rsp_data[20]$_SDFF_PP0_/QN to rsp_data[20]
                         hold   hold/func/FF 0.006165 ns, u_pipe.u_set[3]$_DFF_P_/QN to u_row.u_macro/addr_in[3]
                         ir     drop/VDD 0.42 %, drop/VSS 0.43286 %; power 13.39 mW
   sf_bank_w256_900      setup  output_setup/func/SS 0.077304 ns, u_rsp_queue.rsp_data[20]$_SDFF_PP0_/QN to rsp_data[20]
                         hold   hold/func/FF 0.006165 ns, u_pipe.u_set[3]$_DFF_P_/QN to u_row.u_macro/addr_in[3]
                         ir     drop/VDD 0.47186 %, drop/VSS 0.48643 %; power 15.04 mW
   snoop_filter          setup  output_setup/func/SS 0.12226 ns, rst_n to req2_ready
                         hold   hold/func/FF 0.004546 ns, req1_flit[8] to gen_port[1].u_ingress.skid_q[8]$_SDFF_PP0_/D
                         ir     drop/VDD 0.31829 %, drop/VSS 0.39486 %; power 152.1 mW
   snoop_filter_900      setup  output_setup/func/SS 0.087762 ns, rst_n to req2_ready
                         hold   hold/func/FF 0.004546 ns, req1_flit[8] to gen_port[1].u_ingress.skid_q[8]$_SDFF_PP0_/D
                         ir     drop/VDD 0.35757 %, drop/VSS 0.44371 %; power 170.7 mW
   snoop_filter_w256     setup  output_setup/func/SS 0.12226 ns, rst_n to req2_ready
                         hold   hold/func/FF 0.004523 ns, req1_flit[8] to gen_port[1].u_ingress.skid_q[8]$_SDFF_PP0_/D
                         ir     drop/VDD 0.30357 %, drop/VSS 0.39471 %; power 113 mW
   snoop_filter_w256_900 setup  output_setup/func/SS 0.087762 ns, rst_n to req2_ready
                         hold   hold/func/FF 0.004523 ns, req1_flit[8] to gen_port[1].u_ingress.skid_q[8]$_SDFF_PP0_/D
                         ir     drop/VDD 0.34129 %, drop/VSS 0.44357 %; power 127 mW

Own checks
----------

.. code-block:: text

   checks         RESET_X PASS (RTL short and long, bank netlist), SCAN PASS (bank 4 x 932, top 4 x 7456, 6290, 785),
                  utilization 56.06% (floorplan), 61.23% and 78.81% (placed), SLVT share 0.3% and 6.3%,
                  check_floorplan: all passed, SPARES PASS, bank 0 .. 7: 8 cycles (limit 12), check_grades: pass,
                  VICTIM FAIL on both mutant copies and VICTIM PASS on the RTL, RATE FAIL on the copies late (0.800)
                  and single (0.250) and RATE PASS on the RTL (1.000 lookups, 0.500 writes per cycle in every bank)
   w256-checks    the same on the derivative: utilization 55.89% (floorplan) and 60.79% (placed), SLVT share 0.6% and
                  6.3%, SPARES PASS, 8 cycles to every bank, RATE as above; run_cases: pass (ten changed copies fail,
                  the unchanged one passes), compare_abstracts: pass
   sf_bank-equiv, sf_bank_w256-equiv, snoop_filter-equiv   EQUIVALENT
   flat-800       flat-timing: pass (func SS +61.4, FF hold +6.2, shift SS +338.3 ps), check_budgets: pass,
                  ir-combined pass (1.100 % VDD at u_bank7, top's own cells 1.104 / 1.195 %), clock-skew: FAIL at
                  snoop_filter_SS (trunk input slew 68.3 ps over 60.0; bank pins' spread 3.2 ps over 2.0)
   flat-900       flat-timing: pass (func SS +26.9, FF hold +6.2, shift SS +199.3 ps), check_budgets: pass,
                  ir-combined pass (top's own cells 1.242 / 1.345 %), clock-skew: FAIL as above
   w256-flat-800  flat-timing: pass (func SS +61.1, FF hold +6.1, shift SS +338.3 ps), check_budgets: pass,
                  ir-combined pass, clock-skew: FAIL as above
   w256-flat-900  flat-timing: pass (func SS +26.6, FF hold +6.1 ps), check_budgets: pass, ir-combined pass
                  (top's own cells 1.236 / 1.345 %), clock-skew: FAIL as above

Not run
-------

* Sign-off's DRC ran on its draw of windows, not on the whole layout.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte. Their DEFs, netlists and GDS were.
* The derivative top's frozen check cannot run on a layout equal to its start (see Verdicts).
* CI on ``3a81bbc`` passed on clean clones with an empty home folder, in 1162 s beside the release run and in
  988 s alone after it, with the layout steps side by side with the function checks.
* The hand-off views were built (``views`` and ``w256-views``) but not compared with the working build's.
