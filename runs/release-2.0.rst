Release 2.0
===========

Release 2.0 is commit ``69a63ce``. It is new base layers of both levels, closed at 900 MHz, with release 1.3's
function in the RTL, and the one layout of each level signed off at 800 MHz and at 900 MHz (run record Speed
grade). It was cloned into an empty folder beside the specification's lock, with no build folder, and built and
signed off there with an empty home folder and only the flow's variables set:

.. code-block:: text

   git clone REPOSITORY mayville && cd mayville && git checkout 69a63ce
   env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
       make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

``SIGNOFF_JOBS`` sets only how many checks a sign-off run takes at once. The four whole sign-off runs of ``make
signoff`` are the release runs: ``signoff run signoff/sf_bank.toml --release --out build/signoff/sf_bank`` and the
same for ``sf_bank_900``, ``snoop_filter`` and ``snoop_filter_900``. Its steps and their times, from
``build/signoff/steps.txt``:

.. code-block:: text

   signoff: sf_bank-final exit 0, 289 s
   signoff: sf_bank-views exit 0, 5 s
   signoff: snoop_filter-final exit 0, 380 s
   signoff: views exit 0, 20 s
   signoff: sf_bank-equiv exit 0, 5 s
   signoff: snoop_filter-equiv exit 0, 4 s
   signoff: sf_bank-signoff exit 0, 435 s
   signoff: sf_bank_900-signoff exit 0, 413 s
   signoff: snoop_filter-signoff exit 0, 1026 s
   signoff: snoop_filter_900-signoff exit 0, 1008 s
   signoff: checks exit 0, 311 s
   signoff: flat-800 exit 2, 86 s
   signoff: flat-900 exit 2, 84 s
   signoff: FAIL at flat-800 flat-900

The steps took 68 minutes in all, and CI ran beside them. Every sign-off run passed in release mode. The last two
steps failed on one own check, ``make clock-skew`` in each, and on nothing else (see Own checks).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run compared its figures with the committed ``runs/signoff.csv`` (check ``record``), whose rows come from
whole recording runs on the working build (run record Speed grade), and every figure equalled its row. The top at
each grade read its own grade's bank run (``levels sf_bank build/signoff/sf_bank_900/report.json says PASS`` at
900 MHz).

Same databases
--------------

The synthesized and final netlists, DEFs, GDS and spare lists of both levels are byte-identical to the working
build of R11 and R19:

.. code-block:: text

   sf_bank/synth/sf_bank.v              sha256 60dfe3398cc80e3f  identical
   sf_bank/final/sf_bank.v              sha256 a4f18764b41cd14f  identical
   sf_bank/final/sf_bank.def            sha256 1951481fde9ab428  identical
   sf_bank/final/sf_bank.gds            sha256 a784139ac2df68c6  identical
   sf_bank/spares.txt                   sha256 49d5546757cd475e  identical
   snoop_filter/synth/snoop_filter.v    sha256 1446b9440a9bf2ba  identical
   snoop_filter/final/snoop_filter.v    sha256 4b2b4d61aa117507  identical
   snoop_filter/final/snoop_filter.def  sha256 700ae1366c8750c9  identical
   snoop_filter/final/snoop_filter.gds  sha256 33879c3cc4ead5ef  identical
   snoop_filter/spares.txt              sha256 198dd71c8a45f34e  identical

Excerpts of the sign-off runs
-----------------------------

.. code-block:: text

   sf_bank       slack  output_setup/func/SS 0.080453 ns, u_rsp_queue.rsp_data[29]$_SDFF_PP0_/QN to rsp_data[29]
                        hold/func/FF 0.006171 ns, req_data[5] to u_queue.g_entry[3].entry_q[5]$_DFF_P_/D
                 ir     drop/VDD 0.35043 %, drop/VSS 0.40271 % (at most 0.6)
                 power  total 18.33 mW on the run test=workload, clk at 1.25 ns
   sf_bank_900   slack  output_setup/func/SS 0.066453 ns, u_rsp_queue.rsp_data[29]$_SDFF_PP0_/QN to rsp_data[29]
                        hold/func/FF 0.006171 ns, req_data[5] to u_queue.g_entry[3].entry_q[5]$_DFF_P_/D
                 ir     drop/VDD 0.39286 %, drop/VSS 0.45157 % (at most 0.6)
                 power  total 20.56 mW on the run test=workload +period_ns=1.111, clk at 1.112 ns
   snoop_filter  slack  output_setup/func/SS 0.12779 ns, rst_n to req1_ready
                        hold/func/FF 0.005248 ns, req1_flit[16] to gen_port[1].u_ingress.skid_q[16]$_SDFF_PP0_/D
                        setup/shift/SS 0.31331 ns
                 ir     drop/VDD 0.29986 %, drop/VSS 0.34843 % (at most 1.4)
                 power  total 153 mW on the run test=workload, clk at 1.25 ns
   snoop_filter_900 slack output_setup/func/SS 0.093288 ns, rst_n to req1_ready
                        hold/func/FF 0.005248 ns, req1_flit[16] to gen_port[1].u_ingress.skid_q[16]$_SDFF_PP0_/D
                        setup/shift/SS 0.17431 ns
                 ir     drop/VDD 0.337 %, drop/VSS 0.39129 % (at most 1.4)
                 power  total 171.6 mW on the run test=workload +period_ns=1.111, clk at 1.112 ns
   all           drc    0 markers beyond the stock classes; bank 36 of 90 windows, top 194 of 966
                 goals  die_area_um2 8721 (at most 8722), 94094 (at most 94095);
                        bench_lookups_per_cycle 3.079 (at least 2.5), bench_max_bank_latency_cycles 8 (at most 12)

DRC windows
-----------

Sign-off's DRC drew 36 of the bank's 90 windows and 194 of the top's 966, the same at both grades. The top's lie
70 in the foot, 93 in the spine and 31 over the banks. ``runs/release-2.0-drc-windows.txt`` lists every window
with its extent, as ``scripts/drc_windows`` read them from the run's window files.

Own checks
----------

.. code-block:: text

   checks      RESET_X PASS (RTL short and long, bank netlist), SCAN PASS (bank 4 x 932, top 4 x 7456, 6290, 785),
               utilization 56.21% (floorplan), 61.19% and 78.80% (placed), SLVT share 1.0% and 6.9%,
               check_floorplan: all passed, SPARES PASS (bank 264, top 338 with the revision reading 0x01),
               bank 0 .. 7: 8 cycles (limit 12), check_grades: 15 ports, pass
   flat-800    flat-timing: pass (func SS +69.6, FF hold +5.9, shift SS +310.0 ps), check_budgets: pass,
               ir-combined pass (1.107 % VDD at u_bank7, top's own cells 1.005 % VSS),
               clock-skew: FAIL at snoop_filter_SS (trunk input slew 61.7 ps over 60.0)
   flat-900    flat-timing: pass (func SS +35.1, FF hold +5.9, shift SS +171.0 ps), check_budgets: pass,
               ir-combined pass (1.242 % VDD at u_bank7, top's own cells 1.131 % VSS),
               clock-skew: FAIL at snoop_filter_SS (trunk input slew 61.7 ps over 60.0)

Every other clock target passed at both grades: bank register skew 23.4 ps at SS and 19.8 ps at FF, bank pins'
spread 0.9 ps, spine and foot within 7.9 ps of the banks, mean insertion 368.0 ps. The trunk slew miss stands in
``tb/pending``.

Hand-off views
--------------

``build/handoff/sf_bank`` and ``build/handoff/snoop_filter`` hold each level's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF at SS and FF, spare list, and the constraints of both modes at 800 MHz (``LEVEL_800.MODE.sdc``) and at
900 MHz (``LEVEL_900.MODE.sdc``).

Not run
-------

* Sign-off's DRC ran on its draw of windows (above), not on the whole layout.
* The kit has no LVS deck: sign-off traced metal and vias to the cells' pins.
* The .odb databases were not compared byte for byte. Their DEFs, netlists and GDS were.
* CI on ``69a63ce`` passed on a clean clone with an empty home folder in 860 s, beside the release run.
