# The derivative bank W256, with one 256x256 SRAM; pins, outline, chains and port budgets are sf_bank's, and
# scripts/compare_abstracts holds the budgets below to sf_bank's.
# The drop analysis is fed where the top's M8 straps cross the bank's M5 straps. The flow writes those
# points from the routed grid (make sf_bank_w256-final), so they follow the outline.
include = ["signoff/sf_bank_w256_900.limits.toml", "signoff/sf_bank_w256.power.toml"]
design = "designs/sf_bank_w256.json"

[files]
synth = "build/sf_bank_w256/synth/sf_bank.v"
def = "build/sf_bank_w256/final/sf_bank.def"
gds = "build/sf_bank_w256/final/sf_bank.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.func.sdc"]
vars = { SF_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.shift.sdc"]
vars = { SF_GRADE = "900" }

# PORT BUDGETS
# From flat timing at 900 MHz of the routed top with all eight banks, over both orientations: the largest delay
# outside at SS plus 100 ps, rounded up to 25 ps and raised where needed so that the bank has no more time inside
# than at 800 MHz (the responses), and the smallest at either corner less 25 ps, as at 800 MHz. The first entry of
# each mode holds every port, and the entries after it tighten it for each interface.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.575]
output_ns = [0.070, 0.450]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.030, 0.750]

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.025, 0.650]

[[timing.port]]
name = ["rsp_credit", "binv_credit"]
modes = ["func"]
input_ns = [0.030, 0.575]

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.070, 0.475]

[[timing.port]]
name = ["rsp_valid", "rsp_data*"]
modes = ["func"]
output_ns = [0.015, 0.875]

[[timing.port]]
name = ["binv_valid", "binv_data*"]
modes = ["func"]
output_ns = [0.005, 0.775]

[[timing.port]]
name = ["clear_done", "events*"]
modes = ["func"]
output_ns = [0.000, 0.450]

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

# POWER
# The testbench's clock follows +period_ns, so the workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=1.111"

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
