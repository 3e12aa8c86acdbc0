# Top level snoop_filter_w256, the derivative with one 256x256 SRAM in each bank: the specification's limits.
# They are those of snoop_filter; the eight partitions are sf_bank_w256.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the estimate of 15,000 cells in the spine

[limits]
ir_drop_pct = 1.4                  # the top's share of the 2% per rail; the bank holds 0.6

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz at SS, 0.63 V, 100 C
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
input_ns = [0.0, 0.625]            # the snoop generator sits farther
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.44]             # home-node pipeline
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]             # reset and scan ports face the home-node pipeline too
output_ns = [0.0, 0.5]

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
max = 94095.0                      # outline at RTL freeze: 206.334 x 456.030 um, eight banks, spine and foot

[routing]
top_layer = "M7"
top_supply_layer = "M9"
