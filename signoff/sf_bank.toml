# The drop analysis is fed where the top's M8 straps cross the bank's M5 straps. The flow writes those
# points from the routed grid (make sf_bank-final), so they follow the outline.
include = ["signoff/sf_bank.limits.toml", "signoff/sf_bank.power.toml"]
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth/sf_bank.v"
def = "build/sf_bank/final/sf_bank.def"
gds = "build/sf_bank/final/sf_bank.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.shift.sdc"]

# PORT BUDGETS
# Every bank port is registered at both ends, so the top's wire gets most of the period.
# First estimate, to be rebudgeted once from flat timing.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
