# Bank partition sf_bank: the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells per bank

[limits]
ir_drop_pct = 0.6                  # the bank's share of the 2% per rail; the top holds 1.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

[routing]
top_layer = "M5"

# GOALS

[[goal]]
figure = "die_area_um2"
max = 8722.0                       # outline at RTL freeze: 87.534 x 99.630 um, 56% starting utilization, near square

[power]
macro_mw.fakeram_256x64 = 2.5      # at full rate
macro_mw.fakeram_256x128 = 4.5
