Rebuild and bank port rebudget
==============================

Both levels were rebuilt from an empty build folder, three times in a row, to GDS and views, with flat timing after
each build. The first build ran the shared flow scripts of commit ``dc598e1`` on the old budgets, the second the
first rebudget, and the third the budgets of commit ``5cf8efc``, which stand. Each build took about 7 minutes for
the bank and 9 for the top on four threads.

The first build reproduced the bank of run R4d exactly (18,511 cells, the same outline), which shows that sharing the
flow's scripts between the levels changed no result.

Flat timing now writes the delay outside every bank pin, as the bank's own constraints count it, and
``scripts/check_budgets`` holds those delays to the bank's budgets. The derivation of the budgets is in Mayville-SF
plan (Timing budgets, Bank boundary).

.. list-table:: The three builds (ps; flow figures for the levels, own script for flat)
   :header-rows: 1

   * - Build
     - Bank budgets
     - Bank SS setup / FF hold
     - Top SS setup / FF hold
     - Flat SS setup / FF hold
     - Budget check
   * - 1
     - 850 ps outside, minimum 0
     - +64.0 / +13.1
     - +31.3 / +20.0
     - +30.8 / +7.1
     - not yet written
   * - 2
     - worst of build 1 + 50 ps
     - +117.5 / +13.1
     - +30.5 / +20.1
     - +29.3 / +0.3
     - FAIL, ``rsp_valid`` 880.0 against 850
   * - 3
     - worst of builds 1 and 2 + 100 ps
     - +28.0 / +13.1
     - +21.1 / +20.0
     - +17.1 / +3.3
     - pass

What happened
-------------

* The first rebudget gave the bank's inputs 385 to 610 ps inside instead of 360, and the bank's worst setup went
  from +64.0 to +117.5 ps. The second top then took 93 ps more on its side of ``rsp_valid`` than the first, because
  the top's flow sees only the end-to-end slack through the bank's timing view. The check failed::

      func   rsp_valid    output    880.0    850.0     60.3      0.0
        over the budget by 30.0 ps at u_bank7 rsp_valid in build/flat/SS/bank_ports.txt

* The budgets were then set from both builds with 100 ps of margin. The response outputs get 1000 ps outside and
  210 ps inside, which now binds the bank: sign-off's worst bank setup is +58.4 ps, from ``rsp_valid``'s register to
  its pin. On the third build every bus is inside its budget. The closest are ``binv_valid`` (843.3 against 875)
  and ``rsp_valid`` (885.1 against 1000).
* Flat setup at SS fell to +17.1 ps. The worst path is the port-to-port path from ``rst_n`` to ``req1_ready``,
  whose 270 ps budget now holds two hold buffers (66 ps) that hold repair put on the shared ``rst_n`` input net.
  The top alone reads +21.1 ps there.
* Flat hold at FF is +3.3 ps, on an input port into an ingress register, as in earlier flat runs. Flat, the mean
  clock arrival that the top's port budgets count from takes in the 29,824 bank registers, which are clocked about
  40 ps before the top's own, so the input data reads earlier against the capture clock than in the top's own run.

.. list-table:: Third build, sign-off and own checks
   :header-rows: 1

   * - Check
     - Result
   * - Bank whole sign-off run
     - SIGNOFF PASS, recorded in ``runs/signoff.csv``: 27 checks passed, the rest not applicable. Setup +58.4 ps
       at SS (``rsp_valid``'s register to its pin), hold +12.2 ps at FF, drop 0.350% VDD and 0.403% VSS, DRC and
       LVS clean, coverage 98.2% of lines and 96.9% of branches, mutants 29 of 30. A first run, before the bank's
       new tests had landed, failed only on its stale pending row and the empty record.
   * - Top whole sign-off run
     - FAIL on record only (no row yet) with ``levels`` open, before the bank's run passed. Setup +84.7 ps at SS
       (``rst_n`` to ``req1_ready``), +122.6 ps inside; hold +10.9 ps at FF; drop 0.405% VDD and 0.382% VSS; DRC
       on 194 of 966 windows with no marker beyond the stock classes, so the M6.W.2 and V7.M7.EN.1 markers of R11
       are gone; LVS traced to the bank pins; coverage 99.1% and 98.5%; mutants 28 of 30, control 19 of 20.
   * - Flat timing, both corners and modes
     - pass, TNS 0 in every scene
   * - Bank budgets (``scripts/check_budgets``)
     - pass
   * - Clock latency and skew, three views, both corners
     - pass
   * - Combined static drop
     - worst 1.118% VDD at ``u_bank7``, 0.673% VSS; the top's own cells 1.279% VDD and 1.148% VSS
   * - Scan flush of the final netlists
     - every chain after exactly its length
   * - Four-state reset, latency, utilization
     - pass; latency 8 cycles to every bank; bank at 56.01% at its floorplan

The combined drop fell from 1.475% to 1.118% at the worst bank. The bank's abstract now keeps only its M5 straps as
supply pins, so the top's analysis no longer draws a bank's current through rail ends at its edge.

Not checked here: the budgets were derived from two builds of the top only, and the top's flow does not hold its
side of a crossing to the budget, so a later build can move again. ``scripts/check_budgets`` runs after every flat
timing run for that reason.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``91238f6`` rebuilt both levels and ran every
step in 86 minutes: the flows 7 minutes, both equivalence proofs 19 s, the bank's whole run 18 minutes, the top's
50 minutes, the own checks 8 and the flat checks 3. The bank's DEF came out identical to the third build's, and the
flow summaries, flat timing and combined drop figures match it to the digit. Both whole runs gave SIGNOFF PASS::

    SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

Its ``runs/signoff.csv`` holds both levels' figures.

