Release 2.4
===========

Release 2.4 is commit ``4979eff``. It is release 2.3 with one change in the top's ECO stage: the port buffers,
slew buffers and port hold cells under the south ports are dealt over the eight rows of the port strip and their
nets routed again, so that the top's own cells keep their 1.4% share of the drop at 900 MHz (run record Drop under
the south ports). It was cloned into an empty folder beside the specification's lock, with an empty build folder,
and built and signed off there with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 4979eff
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=3

The eight whole sign-off runs of ``make signoff`` are the release runs: ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME`` for ``sf_bank``, ``sf_bank_900``, ``snoop_filter``, ``snoop_filter_900`` and the four
``_w256`` configurations. Its steps and their times, from ``build/signoff/steps.txt``, in the order they ended:

.. code-block:: text

   signoff: sf_bank_w256-final exit 0, 601 s
   signoff: sf_bank_w256-equiv exit 0, 13 s
   signoff: sf_bank_w256-views exit 0, 14 s
   signoff: sf_bank-final exit 0, 880 s
   signoff: sf_bank-views exit 0, 23 s
   signoff: sf_bank-equiv exit 0, 17 s
   signoff: sf_bank_w256_900-signoff exit 0, 1175 s
   signoff: sf_bank_w256-signoff exit 0, 1203 s
   signoff: snoop_filter-final exit 0, 1221 s
   signoff: snoop_filter-equiv exit 0, 16 s
   signoff: views exit 0, 73 s
   signoff: snoop_filter_w256-final exit 0, 220 s
   signoff: sf_bank-signoff exit 0, 1173 s
   signoff: sf_bank_900-signoff exit 0, 1166 s
   signoff: w256-views exit 0, 43 s
   signoff: checks exit 0, 1048 s
   signoff: w256-flat-800 exit 0, 173 s
   signoff: w256-flat-900 exit 0, 188 s
   signoff: flat-800 exit 0, 195 s
   signoff: flat-900 exit 0, 256 s
   signoff: w256-checks exit 0, 875 s
   signoff: snoop_filter_w256-signoff exit 2, 2204 s
   signoff: snoop_filter_w256_900-signoff exit 2, 2407 s
   signoff: snoop_filter-signoff exit 0, 2256 s

The Makefile runs the four top sign-off runs one after another. To land in time, the whole run of
``snoop_filter_900`` was started by hand in the same clone and build, with the same environment and ``--release``,
once ``snoop_filter_w256-signoff`` had ended (``signoff run signoff/snoop_filter_900.toml --release -j 5 --out
build/signoff/snoop_filter_900_beside``, 19:16 to 20:30), and ``make signoff`` was stopped after its
``snoop_filter-signoff`` step, before its own ``snoop_filter_900-signoff``. ``make signoff`` therefore printed no
final line. Its steps up to there took 173 minutes. Every own check passed (``checks``, ``w256-checks`` and the four
flat steps), and so did six of the eight sign-off runs. The two derivative tops failed on ``frozen`` alone.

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
   
   ERROR frozen       0 of 1 items passed, 24 s

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``). The banks' rows are
release 2.3's, and the four tops' rows come from whole recording runs on the working build of ``418c459`` (run
record Drop under the south ports). Every run's ``record`` check passed (19 items at a bank, 20 at a top), and each top read its own product's bank run at its own grade (``levels``).

The derivative tops are not signed off. Their ``[frozen]`` section holds the layout to the base top's final DEF of
the same build, and the command stops that check whenever the start equals the final DEF byte for byte, which the
derivative top's does by design. The check was run again in this release and gives the same error. A release
admits no open item, so the row ``snoop_filter_w256*:frozen`` in ``tb/pending``, whose reason starts 'tool:',
leaves the verdict at FAIL. The assembly stage's byte compare stands in.

Same databases
--------------

The release run's files, whose full hashes ``runs/release-2.4.sha256`` holds (written by ``sha256sum`` in the
release run's build folder), against release 2.3's (``runs/release-2.3.sha256``) and the working build of
``418c459``:

* Both banks' synthesized and final netlists, DEFs, GDS and spare lists, the top's synthesized netlist and spare
  list, and the top's placed and routed DEFs equal release 2.3's byte for byte.
* The top's final netlist, DEF and GDS, and the derivative top's, equal the working build's byte for byte. The top's
  parasitics differ from the working build's in the ``*DATE`` line alone.
* The derivative top's netlist, DEF and spare list equal the base top's, as its assembly stage requires.

.. code-block:: text

   snoop_filter/final/snoop_filter.v        sha256 8aa85f67fcfcb0be  (release 2.3: d77df6872231cee1)
   snoop_filter/final/snoop_filter.def      sha256 bf98b52d0291f379  (release 2.3: 3487e8c80133dd30)
   snoop_filter/final/snoop_filter.gds      sha256 802eb36e29499259  (release 2.3: b5d32eece2ee09dc)
   snoop_filter_w256/final/snoop_filter.gds sha256 af822f4c1440a2bb  (release 2.3: 4b1afc088339c6eb)

Excerpts of the sign-off runs
-----------------------------

.. code-block:: text

   sf_bank               setup  output_setup/func/SS 0.096422 ns; hold/func/FF 0.006196 ns
                         ir     drop/VDD 0.44943 %, drop/VSS 0.43043 %; power 18.27 mW
   sf_bank_900           setup  output_setup/func/SS 0.080027 ns; hold/func/FF 0.006196 ns
                         ir     drop/VDD 0.50514 %, drop/VSS 0.48371 %; power 20.49 mW
   sf_bank_w256          setup  output_setup/func/SS 0.085448 ns; hold/func/FF 0.006254 ns
                         ir     drop/VDD 0.42 %, drop/VSS 0.43286 %; power 13.33 mW
   sf_bank_w256_900      setup  output_setup/func/SS 0.071448 ns; hold/func/FF 0.006254 ns
                         ir     drop/VDD 0.47186 %, drop/VSS 0.48629 %; power 14.98 mW
   snoop_filter          setup  setup/func/SS 0.11656 ns, output_setup/func/SS 0.11835 ns (rst_n to req2_ready)
                         hold   hold/func/FF 0.004055 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.30586 %, drop/VSS 0.39914 %; power 152.86 mW
   snoop_filter_900      setup  setup/func/SS 0.04706 ns, output_setup/func/SS 0.083847 ns (rst_n to req2_ready)
                         hold   hold/func/FF 0.004055 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.34371 %, drop/VSS 0.44857 %; power 171.49 mW
   snoop_filter_w256     setup  setup/func/SS 0.11665 ns, output_setup/func/SS 0.11835 ns (rst_n to req2_ready)
                         hold   hold/func/FF 0.004236 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.30143 %, drop/VSS 0.399 %; power 113.36 mW
   snoop_filter_w256_900 setup  setup/func/SS 0.047149 ns, output_setup/func/SS 0.083847 ns (rst_n to req2_ready)
                         hold   hold/func/FF 0.004236 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.33871 %, drop/VSS 0.44843 %; power 127.34 mW

The banks' figures and paths are release 2.3's (run record Release 2.3).

Own checks
----------

.. code-block:: text

   checks         RESET_X PASS (RTL short and long, bank netlist), SCAN PASS (bank 932, 932, 932, 931; top 7456 x 3,
                  7448, 7294, 785), utilization 56.13% (floorplan), 61.47% and 79.36% (placed), SLVT share 0.3% and
                  5.9%, check_floorplan: all passed, SPARES PASS, bank 0 .. 7: 8 cycles (limit 12), check_grades:
                  pass, VICTIM FAIL on both mutant copies and VICTIM PASS on the RTL, RATE FAIL on the three changed
                  copies and RATE PASS on the RTL (1.000 lookups, 0.500 writes and 0.500 writes with a victim each)
   w256-checks    the same on the derivative: utilization 55.94% (floorplan) and 60.76% (placed), SPARES PASS,
                  8 cycles to every bank; run_cases: pass (ten changed copies fail, the unchanged one passes),
                  compare_abstracts: pass
   sf_bank-equiv, sf_bank_w256-equiv, snoop_filter-equiv   EQUIVALENT
   flat-800       flat-timing: pass (func SS +57.0, FF hold +6.1, shift SS +368.8 ps), check_budgets: pass,
                  clock-skew: pass (bank register skew 19.4 ps, trunk input slew 58.8 of 60 ps, bank pins' spread
                  1.8 of 2 ps, mean insertion 360.7 ps), ir-combined: pass (1.146 % VDD at u_bank7, 0.716 % VSS at
                  u_bank1; top's own cells 0.793 / 1.077 %)
   flat-900       flat-timing: pass (func SS +22.5, FF hold +6.1, shift SS +229.8 ps), check_budgets: pass,
                  clock-skew: pass, ir-combined: pass (1.287 % VDD, 0.805 % VSS; top's own cells 0.892 / 1.211 %)
   w256-flat-800  flat-timing: pass (func SS +57.6, FF hold +4.2, shift SS +368.8 ps), check_budgets: pass,
                  clock-skew: pass (bank register skew 16.3 ps), ir-combined: pass (0.941 % VDD, 0.631 % VSS;
                  top's own cells 0.787 / 1.077 %)
   w256-flat-900  flat-timing: pass (func SS +23.1, FF hold +4.2 ps), check_budgets: pass, clock-skew: pass,
                  ir-combined: pass (1.057 % VDD, 0.708 % VSS; top's own cells 0.885 / 1.211 %)

Not run
-------

* Sign-off's DRC ran on its draw of windows, not on the whole layout.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte.
* The derivative top's frozen check cannot run on a layout equal to its start (see Verdicts).
* The hand-off views were built (``views`` and ``w256-views``) but not compared with the working build's.
* CI was not run on release 2.4's commits by hand. Of what CI reads they change only ``tb/pending``, which lost the
  row ``ir-combined``; the top's ECO stage lies beyond the placement that CI reaches. CI last passed on ``a26d47e``
  in 1152 s when release 2.3 landed.
