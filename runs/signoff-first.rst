First whole sign-off runs
=========================

Both levels went through a whole ``signoff run``. The bank's ran on the routed bank of commit ``b82c7c7``, the top's
on the routed top of commit ``c30513a`` with the bank's views and GDS.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Failed
     - Time
   * - ``sf_bank``
     - FAIL
     - 25
     - gatesim, mutants, record
     - 15 min
   * - ``snoop_filter``
     - FAIL
     - 24
     - gatesim, structure, crossings, drc, levels, record
     - 31 min

Every layout and timing check of the bank passed, among them drc (no marker beyond the stock classes, 36 of 90
windows drawn), lvs, ir (0.35% and 0.40% against 0.6%), slack (SS setup +64.2 ps, FF hold +10.7 ps), clocks and
electrical. At the top, slack (SS setup +98.6 ps, FF hold +11.0 ps), clocks, electrical, lvs, routing, ir, power,
equiv, rtl, coverage and mutants passed.

Failing items and what followed
-------------------------------

* gatesim, both levels::

      fail synth/test=workload: fails from seed2, seed3, ones: %Error: sf_binv_arb.sv:162:
      Assertion failed in sf_tb.dut.u_binv_arb.zero_field_clear

  The gate runs start from random and all-ones register states, and the design's assertions judged the first edges
  before the reset had acted. The testbench now switches them off until both resets have acted. Gate simulation
  then passed at both levels (22 of 22 items each), commit ``1067c5f``.
* structure, top: the reserved request bits [63:62] are unread, as the interface specifies. They are listed with
  that reason.
* crossings, top: 5,916 crossings had no entry. The ring nodes' request and acknowledge levels are now listed as
  synchronizers, and the command and result registers as held data qualified by them. Both checks then passed,
  commit ``1866bf4``.
* mutants, bank: 22 of 30 caught at first, 24 of 30 (80%, bar 85%) after the new prefix-table sequences. The
  survivors sit in the victim search, the free-entry hold, one count register's clock gate, one prefix gate's reset
  term and, in control logic, the set match of a held back-invalidation. They stay open in the pending list.
* drc, top::

      fail rule/M6.W.2: 868 of 'Max. vertical width of M6 : 640nm' at (100.44, 12.00) ...
      fail rule/V7.M7.EN.1: 111 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

  Both came from the via stacks of the supply grid between the M5 straps and the M8 mesh: a stack that filled the
  1.6 um crossing had a 1.5 um tall M6 pad and one V7 row more than its V6 rows. Stacks now have eight rows and M8
  carries each rail every 5.2 um. On a rebuilt copy of the top with that grid, the DRC check found no marker of
  either rule in two window draws (194 of 966 windows each), the flow's final timing stayed at SS setup +35.1 ps
  and FF hold +20.0 ps, and the drop estimate read 1.10% on VDD and 1.09% on VSS. Sign-off's own timing checks
  have not been run on that layout yet.
* levels, top: the bank's run has to pass first.
* record, both levels: ``runs/signoff.csv`` had no row yet.
