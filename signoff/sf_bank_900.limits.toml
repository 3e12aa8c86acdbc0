# Bank partition sf_bank, 900 MHz speed grade: the specification's limits.
# The grade keeps every target of the 800 MHz part but the core clock. The layout that meets it is also signed off
# against the 800 MHz limits of sf_bank.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000 cells per bank

[limits]
ir_drop_pct = 0.6                  # the bank's share of the 2% per rail; the top holds 1.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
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
max = 8722.0                       # the outline of the 800 MHz part: 87.534 x 99.630 um

[power]
macro_mw.fakeram_256x64 = 2.8125   # full rate at 900 MHz: 2.5 mW at 800 MHz, scaled with the clock
macro_mw.fakeram_256x128 = 5.0625  # 4.5 mW at 800 MHz, scaled with the clock
