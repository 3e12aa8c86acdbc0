# Bank partition sf_bank_w256, the derivative bank with one 256x256 SRAM, 900 MHz speed grade: the
# specification's limits. They are those of sf_bank_900 with the derivative's SRAM. The layout that meets them
# is also signed off against the 800 MHz limits of sf_bank_w256.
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
max = 8722.0                       # the outline of sf_bank: 87.534 x 99.630 um, so the derivative drops into its place

[power]
macro_mw.fakeram7_256x256 = 10.6875  # full rate at 900 MHz: 9.5 mW at 800 MHz, scaled with the clock
