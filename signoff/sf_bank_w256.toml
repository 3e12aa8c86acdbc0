# The derivative bank W256, with one 256x256 SRAM; pins, outline, chains and port budgets are sf_bank's, and
# scripts/compare_abstracts holds the budgets below to sf_bank's.
# The drop analysis is fed where the top's M8 straps cross the bank's M5 straps. The flow writes those
# points from the routed grid (make sf_bank_w256-final), so they follow the outline.
include = ["signoff/sf_bank_w256.limits.toml", "signoff/sf_bank_w256.power.toml"]
design = "designs/sf_bank_w256.json"

[files]
synth = "build/sf_bank_w256/synth/sf_bank.v"
def = "build/sf_bank_w256/final/sf_bank.def"
gds = "build/sf_bank_w256/final/sf_bank.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.func.sdc"]
vars = { SF_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.shift.sdc"]
vars = { SF_GRADE = "800" }

# PORT BUDGETS
# From flat timing of the routed top with all eight banks, over both orientations: the largest delay outside at
# SS plus 100 ps (two builds of the top at 800 MHz), and the smallest at either corner less 25 ps (the top at
# 900 MHz, the same for both grades, since hold does not depend on the period). The first entry of each mode
# holds every port, and the entries after it tighten it for each interface.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.675]
output_ns = [0.070, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.030, 0.875]

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.025, 0.750]

[[timing.port]]
name = ["rsp_credit", "binv_credit"]
modes = ["func"]
input_ns = [0.030, 0.675]

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.070, 0.550]

[[timing.port]]
name = ["rsp_valid", "rsp_data*"]
modes = ["func"]
output_ns = [0.015, 1.000]

[[timing.port]]
name = ["binv_valid", "binv_data*"]
modes = ["func"]
output_ns = [0.005, 0.875]

[[timing.port]]
name = ["clear_done", "events*"]
modes = ["func"]
output_ns = [0.000, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 5.0]
output_ns = [0.070, 5.0]

[[timing.port]]
name = ["rsp_credit", "binv_credit"]
modes = ["shift"]
input_ns = [0.030, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.000, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.015, 5.25]

[[timing.port]]
name = "req_credit"
modes = ["shift"]
output_ns = [0.070, 5.0]

[[timing.port]]
name = ["rsp_valid", "rsp_data*"]
modes = ["shift"]
output_ns = [0.015, 5.0]

[[timing.port]]
name = ["binv_valid", "binv_data*"]
modes = ["shift"]
output_ns = [0.005, 5.0]

[[timing.port]]
name = ["clear_done", "events*"]
modes = ["shift"]
output_ns = [0.000, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.055, 5.45]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
