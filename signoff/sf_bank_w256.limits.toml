# Bank partition sf_bank_w256, the derivative bank with one 256x256 SRAM: the specification's limits.
# The derivative keeps the function, pins, outline and targets of sf_bank. Each bank's row of 256 bits (the two
# tag halves and the presence vectors) sits in one fakeram7_256x256 instead of two fakeram_256x64 and one
# fakeram_256x128.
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
max = 8722.0                       # the outline of sf_bank: 87.534 x 99.630 um, so the derivative drops into its place

[power]
macro_mw.fakeram7_256x256 = 9.5    # at full rate: it holds the bits of two 256x64 (2.5 mW each) and one
                                   # 256x128 (4.5 mW), read and written together as one row
