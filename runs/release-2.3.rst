Release 2.3
===========

Release 2.3 is commit ``6d0de4b``. Its banks send a back-invalidation once no earlier response waits, spend a
returned credit in the cycle it arrives and hold whole messages apart from the sets they guard, and the foot orders
each bank's messages against its responses by counts of older responses, so that a bank whose writes each
victimize a way serves one write every two cycles where release 2.2 served 0.300. The top's clock trunk stands in
columns at the spine. Both levels of both products are new layouts on these changes (run record Back-invalidation
rate and clock figures). It was cloned into an empty folder beside the specification's lock, with an empty build
folder, and built and signed off there with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 6d0de4b
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=3

The eight whole sign-off runs of ``make signoff`` are the release runs: ``signoff run signoff/NAME.toml --release
--out build/signoff/NAME`` for ``sf_bank``, ``sf_bank_900``, ``snoop_filter``, ``snoop_filter_900`` and the four
``_w256`` configurations. Its steps and their times, from ``build/signoff/steps.txt``, in the order they ended:

.. code-block:: text

   signoff: sf_bank_w256-final exit 0, 631 s
   signoff: sf_bank_w256-equiv exit 0, 12 s
   signoff: sf_bank_w256-views exit 0, 15 s
   signoff: sf_bank-final exit 0, 1003 s
   signoff: sf_bank-views exit 0, 25 s
   signoff: sf_bank-equiv exit 0, 17 s
   signoff: sf_bank_w256-signoff exit 0, 1302 s
   signoff: sf_bank_w256_900-signoff exit 0, 1341 s
   signoff: snoop_filter-final exit 0, 1107 s
   signoff: snoop_filter-equiv exit 0, 12 s
   signoff: views exit 0, 59 s
   signoff: snoop_filter_w256-final exit 0, 201 s
   signoff: sf_bank-signoff exit 0, 1089 s
   signoff: sf_bank_900-signoff exit 0, 1087 s
   signoff: w256-views exit 0, 44 s
   signoff: checks exit 0, 1046 s
   signoff: w256-flat-800 exit 0, 205 s
   signoff: w256-flat-900 exit 2, 213 s
   signoff: flat-800 exit 0, 218 s
   signoff: flat-900 exit 2, 175 s
   signoff: w256-checks exit 0, 881 s
   signoff: snoop_filter_w256-signoff exit 2, 1898 s
   signoff: snoop_filter_w256_900-signoff exit 2, 1931 s
   signoff: snoop_filter-signoff exit 0, 2046 s
   signoff: snoop_filter_900-signoff exit 0, 2028 s
   signoff: FAIL at flat-900 snoop_filter_w256-signoff snoop_filter_w256_900-signoff w256-flat-900

The steps took 190 minutes in all, and CI ran beside them for the first 28 (see CI). Each step took 1.4 to 2.2 times as
long as in release 2.2's run (``sf_bank-final`` 1003 s against 465 s, ``snoop_filter-signoff`` 2046 s against
1298 s); the cause was not traced. Six of the eight sign-off runs passed in release mode. The two derivative tops
failed on ``frozen`` alone, and the two flat steps at 900 MHz failed on one own check, the combined drop's share of
the top's own cells, and on nothing else (see Verdicts and Own checks). The flat steps at 800 MHz passed, with
``make clock-skew`` among them.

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

   ERROR frozen       0 of 1 items passed, 29 s
           error run: frozen.start is the final layout itself [open: tool: sign-off 1.6d stops the frozen check ...]

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``, 19 items at a bank and 20
at a top), whose rows come from whole recording runs on the working build of ``ac47222`` (run record
Back-invalidation rate and clock figures), and every figure equalled its row. Each top read its own product's bank
run at its own grade (``levels``).

The derivative tops are not signed off. Their ``[frozen]`` section holds the layout to the base top's final DEF of
the same build, and the command stops that check whenever the start equals the final DEF byte for byte, which the
derivative top's does by design. The check was run again in this release and gives the same error. A release
admits no open item, so the row ``snoop_filter_w256*:frozen`` in ``tb/pending``, whose reason starts 'tool:',
leaves the verdict at FAIL. The assembly stage's byte compare stands in, and every other check of both runs
passed.

Same databases
--------------

The working build of ``ac47222``, from which the rows of ``runs/signoff.csv`` were recorded, was lost when its
machine was replaced, so the release run's files could not be compared with it byte for byte. The sources of the
two builds differ in no file that the build reads (``git diff ac47222 6d0de4b`` changes records, documents,
pictures and ``tb/pending`` only), and every figure of the eight runs equalled its recorded row. The release run's files, whose full
hashes ``runs/release-2.3.sha256`` holds (written by ``sha256sum`` in the release run's build folder):

.. code-block:: text

   sf_bank/synth/sf_bank.v                  sha256 056962dd19694ea9
   sf_bank/final/sf_bank.v                  sha256 8864f2b051ce2dd7
   sf_bank/final/sf_bank.def                sha256 f5051c0449e25959
   sf_bank/final/sf_bank.gds                sha256 07b713fdf68a6b8e
   sf_bank/spares.txt                       sha256 365b6f7f4fe91e28
   sf_bank_w256/synth/sf_bank.v             sha256 20e2d22bb09872d2
   sf_bank_w256/final/sf_bank.v             sha256 5378b685e554e167
   sf_bank_w256/final/sf_bank.def           sha256 6c483e1f1032624c
   sf_bank_w256/final/sf_bank.gds           sha256 ba01c4262e56b4e7
   sf_bank_w256/spares.txt                  sha256 20068c5f307be8e6
   snoop_filter/synth/snoop_filter.v        sha256 cb7301c75e24b03b
   snoop_filter/final/snoop_filter.v        sha256 d77df6872231cee1
   snoop_filter/final/snoop_filter.def      sha256 3487e8c80133dd30
   snoop_filter/final/snoop_filter.gds      sha256 b5d32eece2ee09dc
   snoop_filter/spares.txt                  sha256 73f74c6c4607edcf
   snoop_filter_w256/final/snoop_filter.v   sha256 d77df6872231cee1
   snoop_filter_w256/final/snoop_filter.def sha256 3487e8c80133dd30
   snoop_filter_w256/final/snoop_filter.gds sha256 4b1afc088339c6eb
   snoop_filter_w256/spares.txt             sha256 73f74c6c4607edcf

The derivative top's netlist, DEF and spare list equal the base top's, as its assembly stage requires.

Excerpts of the sign-off runs
-----------------------------

.. code-block:: text

   sf_bank               setup  output_setup/func/SS 0.096422 ns, u_rsp_queue.rsp_data[1]$_SDFF_PP0_/QN to rsp_data[1]
                         hold   hold/func/FF 0.006196 ns, u_pipe.u_write$_SDFF_PP0_/QN to u_rsp_queue.g_entry[1].entry_q[31]$_DFF_P_/SI
                         ir     drop/VDD 0.44943 %, drop/VSS 0.43043 %; power 18.27 mW
   sf_bank_900           setup  output_setup/func/SS 0.080027 ns, u_binv_queue.binv_data[54]$_SDFF_PP0_/QN to binv_data[54]
                         hold   hold/func/FF 0.006196 ns, the same path
                         ir     drop/VDD 0.50514 %, drop/VSS 0.48371 %; power 20.49 mW
   sf_bank_w256          setup  output_setup/func/SS 0.085448 ns, u_rsp_queue.rsp_data[10]$_SDFF_PP0_/QN to rsp_data[10]
                         hold   hold/func/FF 0.006254 ns, u_prefix_table.g_entry[56].prefix_q[0]$_DFF_P_/QN to u_pipe.u_write$_SDFF_PP0_/SI
                         ir     drop/VDD 0.42 %, drop/VSS 0.43286 %; power 13.33 mW
   sf_bank_w256_900      setup  output_setup/func/SS 0.071448 ns, the same path
                         hold   hold/func/FF 0.006254 ns, the same path
                         ir     drop/VDD 0.47186 %, drop/VSS 0.48629 %; power 14.98 mW
   snoop_filter          setup  output_setup/func/SS 0.098295 ns, rst_n to req3_ready
                         hold   hold/func/FF 0.002798 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.30586 %, drop/VSS 0.39914 %; power 152.86 mW
   snoop_filter_900      setup  setup/func/SS 0.047077 ns, binv_ready to u_binv_arb.count_q[11]$_SDFF_PP0_/D
                         hold   hold/func/FF 0.002798 ns, the same path as at 800 MHz
                         ir     drop/VDD 0.34371 %, drop/VSS 0.44843 %; power 171.49 mW
   snoop_filter_w256     setup  output_setup/func/SS 0.098295 ns, rst_n to req3_ready
                         hold   hold/func/FF 0.002979 ns, req2_flit[32] to gen_port[2].u_ingress.skid_q[32]$_SDFF_PP0_/D
                         ir     drop/VDD 0.30129 %, drop/VSS 0.399 %; power 113.36 mW
   snoop_filter_w256_900 setup  setup/func/SS 0.047386 ns, binv_ready to u_binv_arb.count_q[11]$_SDFF_PP0_/D
                         hold   hold/func/FF 0.002979 ns, the same path as at 800 MHz
                         ir     drop/VDD 0.33871 %, drop/VSS 0.44829 %; power 127.34 mW

Own checks
----------

.. code-block:: text

   checks         RESET_X PASS (RTL short and long, bank netlist), SCAN PASS (bank 932, 932, 932, 931; top 7456 x 3,
                  7448, 7294, 785), utilization 56.13% (floorplan), 61.47% and 79.36% (placed), SLVT share 0.3% and
                  5.9%, check_floorplan: all passed, SPARES PASS (bank 264 in 12 clusters, top 322 in 14), bank 0 .. 7:
                  8 cycles (limit 12), check_grades: pass, VICTIM FAIL on both mutant copies and VICTIM PASS on the
                  RTL, RATE FAIL on the copies late (0.800), single (0.250) and release 2.2's back-invalidation path
                  (0.300 with victims), RATE PASS on the RTL (1.000 lookups, 0.500 writes and 0.500 writes with a
                  victim each, in every bank from one port and from four; uniform sets 0.440 to 0.500, printed)
   w256-checks    the same on the derivative: utilization 55.94% (floorplan) and 60.76% (placed), SLVT share 0.3% and
                  5.9%, SPARES PASS (bank 220 in 10 clusters), 8 cycles to every bank, RATE as above; run_cases: pass
                  (ten changed copies fail, the unchanged one passes), compare_abstracts: pass
   sf_bank-equiv, sf_bank_w256-equiv, snoop_filter-equiv   EQUIVALENT
   flat-800       flat-timing: pass (func SS +37.0, FF hold +5.7, shift SS +368.8 ps), check_budgets: pass,
                  clock-skew: pass (bank register skew 19.4 ps, trunk input slew 58.8 of 60 ps, bank pins' spread
                  1.8 of 2 ps, mean insertion 360.6 ps), ir-combined: pass (1.146 % VDD at u_bank7, 0.716 % VSS at
                  u_bank1; top's own cells 0.926 / 1.288 %)
   flat-900       flat-timing: pass (func SS +2.5, FF hold +5.7, shift SS +229.8 ps), check_budgets: pass,
                  clock-skew: pass, ir-combined: FAIL (1.287 % VDD, 0.805 % VSS; top's own cells 1.042 % VDD and
                  1.448 % VSS, over their 1.4 % share, at load_slew91996)
   w256-flat-800  flat-timing: pass (func SS +37.5, FF hold +2.9, shift SS +368.8 ps), check_budgets: pass,
                  clock-skew: pass (bank register skew 16.3 ps), ir-combined: pass (0.941 % VDD, 0.631 % VSS)
   w256-flat-900  flat-timing: pass (func SS +3.0, FF hold +2.9 ps), check_budgets: pass, clock-skew: pass,
                  ir-combined: FAIL (1.057 % VDD, 0.708 % VSS; top's own cells 1.448 % VSS, as the base)

The combined drop's failure is row ``ir-combined`` of ``tb/pending``, with its cause (run record Back-invalidation
rate and clock figures).

After the run, ``make sf_bank-hub-slews`` on the release run's build folder gave the base bank's north and west hub
inputs 82.8 and 85.4 ps at SS (81.3 and 84.1 ps at FF), set by the root's wire, and every hub output and its loads
under 60 ps (up to 52.6 ps, at ``clkbuf_west``'s loads).

Not run
-------

* Sign-off's DRC ran on its draw of windows, not on the whole layout.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte, and no file of this run was compared with the working build
  (see Same databases).
* The derivative top's frozen check cannot run on a layout equal to its start (see Verdicts).
* The hand-off views were built (``views`` and ``w256-views``) but not compared with the working build's.

CI
--

CI (``.ci/run`` on a clean clone with an empty home folder) passed on ``6d0de4b`` in 1656 s beside the release run
and in 1267 s alone after it, over the 20 minutes that CI is given. Two later commits, which change the ``ci``
target only, were each run alone on a clean clone and passed:

.. code-block:: text

   6d0de4b  1267 s  function chain (four sign-off runs one after another) last, layout chain done 2.5 minutes before
   853956e  1238 s  the derivative top's design and bench as a third chain, the top's two early runs side by side;
                    the layout chain now last (the bank's clock stage alone about 13 minutes)
   03aedae  1260 s  the bank's tree, routing and views and the top's synthesis start once the bank is placed; the
                    layout chain done after 18 minutes, the function chain last at 21

The chains together ask for more threads than the 15 cores (ten for the mutants, four for each layout step, one or
two for the other checks), so moving work between them moves the finish little. The three mutant runs of 30
mutants each (up to about 190 core-minutes, from their times at ten at a time) and the base bank's layout up to
its views (up to about 55) are most of the work; the load was not measured. CI stays over its 20 minutes on this machine by about one minute; its steps, like the release run's, ran
longer than on the machine of release 2.2, where CI took 988 s alone.
