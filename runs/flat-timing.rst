Flat timing across both levels
==============================

``make flat-timing`` links the top's final netlist with the bank's, reads the top's parasitics and each bank's at its
instance, and times both modes at SS and FF, one corner per session, with the derates of the constraints. It ran on
the routed top of commit ``c30513a`` and the routed bank of commit ``b82c7c7``. The SRAM views are typical only, so
the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (ps)
     - Hold worst (ps)
     - Top to bank setup / hold (ps)
     - Bank to top setup / hold (ps)
   * - func SS
     - +37.0
     - +38.6
     - +291.5 / +105.2
     - +144.3 / +73.6
   * - shift SS
     - +147.3
     - +38.6
     - +4622.6 / +105.2
     - +4394.3 / +73.6
   * - func FF
     - +142.9
     - +4.3
     - +599.8 / +40.4
     - +403.3 / +21.9
   * - shift FF
     - +691.2
     - +4.3
     - +4789.8 / +40.4
     - +4653.3 / +21.9

TNS is 0 in every scene. The worst FF hold, +4.3 ps, is on the input port ``req1_flit[60]`` into the ingress
register. The top alone reads +20.1 ps there. Flat, the mean clock arrival that the port budgets count from
includes the banks' registers, which are clocked about 33 ps (SS) and 17 ps (FF) before the top's own, so the mean
moves from 269.8 to 252.4 ps at FF. Inside the banks flat FF hold is 13.1 ps, the same as the bank alone.

.. list-table:: Clock latency and skew of ``clk`` (ps)
   :header-rows: 1

   * - Level
     - SS min / mean / max, skew
     - FF min / mean / max, skew
   * - bank alone
     - 224.8 / 234.7 / 255.8, 31.1
     - 131.5 / 139.5 / 151.0, 19.5
   * - top's own registers
     - 424.1 / 432.4 / 453.8, 29.7
     - 264.0 / 269.8 / 279.4, 15.4
   * - bank registers, flat
     - mean 393.7 to 399.5, skew 31.1
     - mean about 253, skew 19.5

The combined static drop adds the bank's own drop (0.403%, from its sign-off run at 18.4 mW) to the top's drop at
the banks' supply pins. VDD is 0.742 to 1.475%, worst at ``u_bank7`` of the north pair, and VSS 0.702 to 0.802%,
against 2% per rail. The top's share over the north pair is about twice that over the others, so the feed points
there are worth a look. The top's cells are at default activity in this figure.

The script was seen to fail on a clock cut to 1,150 ps (setup -63.0 ps), on a missing database, and on a placed top
with ideal clocks.
