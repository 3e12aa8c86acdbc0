Release 2.1
===========

Release 2.1 is commit ``71b2970``. It builds two products with one flow: release 2.0's, rebuilt byte for byte, and
the derivative W256, whose banks hold their row in one ``fakeram7_256x256`` under release 2.0's top layout (run
record Derivative W256). It was cloned into an empty folder beside the specification's lock, with an empty build
folder, and built and signed off there with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 71b2970
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=3

``SIGNOFF_JOBS`` sets how many checks a sign-off run takes at once and ``SIGNOFF_PARALLEL`` how many steps run at
once; the top's four whole runs take their turns one at a time. The eight whole sign-off runs of ``make signoff``
are the release runs: ``signoff run signoff/NAME.toml --release --out build/signoff/NAME`` for ``sf_bank``,
``sf_bank_900``, ``snoop_filter``, ``snoop_filter_900`` and the four ``_w256`` configurations. Its steps and their
times, from ``build/signoff/steps.txt``, in the order they ended:

.. code-block:: text

   signoff: sf_bank_w256-final exit 0, 219 s
   signoff: sf_bank_w256-equiv exit 0, 5 s
   signoff: sf_bank_w256-views exit 0, 5 s
   signoff: sf_bank-final exit 0, 306 s
   signoff: sf_bank-views exit 0, 12 s
   signoff: sf_bank-equiv exit 0, 9 s
   signoff: sf_bank_w256_900-signoff exit 0, 834 s
   signoff: sf_bank_w256-signoff exit 0, 863 s
   signoff: snoop_filter-final exit 0, 809 s
   signoff: snoop_filter-equiv exit 0, 7 s
   signoff: views exit 0, 46 s
   signoff: snoop_filter_w256-final exit 0, 192 s
   signoff: sf_bank-signoff exit 0, 976 s
   signoff: sf_bank_900-signoff exit 0, 970 s
   signoff: w256-views exit 0, 27 s
   signoff: checks exit 0, 799 s
   signoff: w256-flat-800 exit 2, 118 s
   signoff: release-2.0-identity exit 0, 1 s
   signoff: w256-flat-900 exit 2, 115 s
   signoff: flat-800 exit 2, 149 s
   signoff: flat-900 exit 2, 140 s
   signoff: w256-checks exit 0, 542 s
   signoff: snoop_filter_w256-signoff exit 2, 1253 s
   signoff: snoop_filter_w256_900-signoff exit 2, 1477 s
   signoff: snoop_filter-signoff exit 0, 997 s
   signoff: snoop_filter_900-signoff exit 0, 1085 s
   signoff: FAIL at flat-800 flat-900 snoop_filter_w256-signoff snoop_filter_w256_900-signoff w256-flat-800 w256-flat-900

The steps took 118 minutes in all, and CI ran beside them for 33 of those. Six of the eight sign-off runs passed in
release mode. The two derivative tops failed on ``frozen`` alone, and the four flat steps failed on one own check,
``make clock-skew``, and on nothing else (see Verdicts and Own checks).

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

   ERROR frozen       0 of 1 items passed, 18 s
           error run: frozen.start is the final layout itself [open: tool: sign-off 1.6d stops the frozen check ...]

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``), whose rows come from
whole recording runs on the working build (run record Derivative W256 for the derivative's, Speed grade for the
base's), and every figure equalled its row. Each top read its own product's bank run at its own grade (``levels``,
for example ``build/signoff/sf_bank_w256_900/report.json says PASS``).

The derivative tops are not signed off. Their ``[frozen]`` section holds the layout to the base top's final DEF of
the same build, and the command stops that check whenever the start equals the final DEF byte for byte, which
the derivative top's does by design. A release admits no open item, so the row ``snoop_filter_w256*:frozen`` in
``tb/pending``, whose reason starts 'tool:', leaves the verdict at FAIL. The assembly stage's byte compare
(``assemble: DEF equal to build/snoop_filter/final/snoop_filter.def``) and ``make release-2.0-identity`` stand in,
and every other check of both runs passed.

Same databases
--------------

Release 2.0's synthesized and final netlists, DEFs, GDS and spare lists of both levels were rebuilt identical to
release 2.0's (``make release-2.0-identity``, full hashes in ``runs/release-2.0.sha256``):

.. code-block:: text

   sf_bank/synth/sf_bank.v: OK
   sf_bank/final/sf_bank.v: OK
   sf_bank/final/sf_bank.def: OK
   sf_bank/final/sf_bank.gds: OK
   sf_bank/spares.txt: OK
   snoop_filter/synth/snoop_filter.v: OK
   snoop_filter/final/snoop_filter.v: OK
   snoop_filter/final/snoop_filter.def: OK
   snoop_filter/final/snoop_filter.gds: OK
   snoop_filter/spares.txt: OK

The derivative's files are identical to the working build of bank W3 and top W1:

.. code-block:: text

   sf_bank_w256/synth/sf_bank.v             sha256 1c7044a156a1256a  identical
   sf_bank_w256/final/sf_bank.v             sha256 b29d97d0ad4bdbb4  identical
   sf_bank_w256/final/sf_bank.def           sha256 b6307f444d6c147a  identical
   sf_bank_w256/final/sf_bank.gds           sha256 bf784d40ca332fa3  identical
   sf_bank_w256/spares.txt                  sha256 6fd914fc550ee816  identical
   snoop_filter_w256/final/snoop_filter.v   sha256 4b2b4d61aa117507  identical (the base top's)
   snoop_filter_w256/final/snoop_filter.def sha256 700ae1366c8750c9  identical (the base top's)
   snoop_filter_w256/final/snoop_filter.gds sha256 9477fd751d67976f  identical
   snoop_filter_w256/spares.txt             sha256 198dd71c8a45f34e  identical (the base top's)

Excerpts of the sign-off runs
-----------------------------

.. code-block:: text

   sf_bank           slack  output_setup/func/SS 0.080453 ns, u_rsp_queue.rsp_data[29]$_SDFF_PP0_/QN to rsp_data[29]
                            hold/func/FF 0.006171 ns, req_data[5] to u_queue.g_entry[3].entry_q[5]$_DFF_P_/D
                     ir     drop/VDD 0.35043 %, drop/VSS 0.40271 % (at most 0.6); power 18.33 mW
   sf_bank_900       slack  output_setup/func/SS 0.066453 ns; ir drop/VSS 0.45157 %; power 20.56 mW
   sf_bank_w256      slack  output_setup/func/SS 0.079909 ns, u_rsp_queue.rsp_data[14]$_SDFF_PP0_/QN to rsp_data[14]
                            hold/func/FF 0.006679 ns, u_pipe.u_response[11]$_DFF_P_/QN to u_rsp_queue.g_entry[2].entry_q[12]$_DFF_P_/SI
                     ir     drop/VDD 0.421 %, drop/VSS 0.43386 % (at most 0.6), 3.04 mV at u_row.u_macro (16.625, 41.904)
                     power  13.66 mW on the run test=workload, clk at 1.25 ns
   sf_bank_w256_900  slack  output_setup/func/SS 0.065909 ns; ir drop/VDD 0.473 %, drop/VSS 0.48743 %; power 15.34 mW
   snoop_filter      slack  output_setup/func/SS 0.12779 ns, rst_n to req1_ready
                            hold/func/FF 0.005248 ns, req1_flit[16] to gen_port[1].u_ingress.skid_q[16]$_SDFF_PP0_/D
                     ir     drop/VDD 0.29986 %, drop/VSS 0.34843 % (at most 1.4); power 152.96 mW
   snoop_filter_900  slack  output_setup/func/SS 0.093288 ns; setup/shift/SS 0.17431 ns; power 171.60 mW
   snoop_filter_w256 slack  output_setup/func/SS 0.12779 ns, rst_n to req1_ready
                            hold/func/FF 0.006272 ns, req1_flit[16] to gen_port[1].u_ingress.skid_q[16]$_SDFF_PP0_/D
                     ir     drop/VDD 0.29743 %, drop/VSS 0.33486 % (at most 1.4); power 115.60 mW
   snoop_filter_w256_900 slack output_setup/func/SS 0.093288 ns; ir drop/VSS 0.37614 %; power 129.87 mW

Own checks
----------

.. code-block:: text

   checks         RESET_X PASS (RTL short and long, bank netlist), SCAN PASS (bank 4 x 932, top 4 x 7456, 6290, 785),
                  utilization 56.21% (floorplan), 61.19% and 78.80% (placed), SLVT share 1.0% and 6.9%,
                  check_floorplan: all passed, SPARES PASS (bank 264, top 338), bank 0 .. 7: 8 cycles (limit 12),
                  check_grades: pass, VICTIM FAIL on both mutant copies and VICTIM PASS on the RTL
   w256-checks    the same on the derivative: RESET_X PASS, SCAN PASS, utilization 55.86% (floorplan) and 60.70%
                  (placed), SLVT share 0.7% and 6.9%, check_floorplan: all passed (one SRAM row), SPARES PASS
                  (bank 220), 8 cycles to every bank, VICTIM as above; run_cases: pass (ten changed copies fail,
                  the unchanged one passes), compare_abstracts: pass
   sf_bank-equiv, sf_bank_w256-equiv, snoop_filter-equiv   EQUIVALENT
   release-2.0-identity   ten files OK (above)
   flat-800       flat-timing: pass (func SS +69.6, FF hold +5.9, shift SS +310.0 ps), check_budgets: pass,
                  ir-combined pass (1.107 % VDD at u_bank7), clock-skew: FAIL at snoop_filter_SS (trunk input slew
                  61.7 ps over 60.0)
   flat-900       flat-timing: pass (func SS +35.1, FF hold +5.9 ps), check_budgets: pass, ir-combined pass
                  (1.242 % VDD), clock-skew: FAIL at snoop_filter_SS (trunk input slew 61.7 ps over 60.0)
   w256-flat-800  flat-timing: pass (func SS +73.0, FF hold +6.6, shift SS +310.0 ps), check_budgets: pass,
                  ir-combined pass (0.960 % VDD at u_bank7), clock-skew: FAIL at snoop_filter_SS (trunk input slew
                  61.7 ps over 60.0); bank register skew 14.9 ps at SS
   w256-flat-900  flat-timing: pass (func SS +38.5, FF hold +6.6 ps), check_budgets: pass, ir-combined pass
                  (1.079 % VDD), clock-skew: FAIL at snoop_filter_SS (trunk input slew 61.7 ps over 60.0)

Not run
-------

* Sign-off's DRC ran on its draw of windows, not on the whole layout.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte. Their DEFs, netlists and GDS were.
* The derivative top's frozen check cannot run on a layout equal to its start (see Verdicts).
* CI on ``71b2970`` passed on clean clones with an empty home folder, three times: in 1981 s beside the release
  run, in 1530 s beside the last two top sign-off runs, and in 1355 s alone, which is 2.6 minutes over the 20 it
  aims at. The derivative's function checks add about 5 minutes to ``ci-function``.
* The hand-off views were built (``views`` and ``w256-views``) but not compared with release 2.0's beyond the ten
  files above.
