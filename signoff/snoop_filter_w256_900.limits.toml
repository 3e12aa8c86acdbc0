# Top level snoop_filter_w256, the derivative with one 256x256 SRAM in each bank, 900 MHz speed grade: the
# specification's limits. They are those of snoop_filter_900; the eight partitions are sf_bank_w256. The layout
# that meets them is also signed off against the 800 MHz limits of snoop_filter_w256.
# The home-node pipeline and the snoop generator run on the same clock in this grade, so the core ports keep
# their shares of the period: 35.2% in (440 ps at 800 MHz), 40% out (500 ps) and 50% on back-invalidations (625 ps).
kind = "block"
kit = "asap7"
cells = 30000                      # twice the estimate of 15,000 cells in the spine

[limits]
ir_drop_pct = 1.4                  # the top's share of the 2% per rail; the bank holds 0.6

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.040]

# PORTS

[[timing.port]]
name = ["binv_*"]
modes = ["func"]
input_pct = [0.0, 50.0]            # the snoop generator sits farther: 556 ps
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_pct = [0.0, 35.2]            # home-node pipeline: 391 ps in, 444 ps out
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 35.2]            # reset and scan ports face the home-node pipeline too
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.5

[[goal]]
figure = "bench_max_bank_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 94095.0                      # the outline of the 800 MHz part: 206.334 x 456.030 um

[routing]
top_layer = "M7"
top_supply_layer = "M9"
