include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

[files]
synth = "build/snoop_filter/synth/snoop_filter.v"
def = "build/snoop_filter/final/snoop_filter.def"
gds = "build/snoop_filter/final/snoop_filter.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank/views/sf_bank.lef"
gds = "build/sf_bank/final/sf_bank.gds"
lib = { slow = "build/sf_bank/views/sf_bank_SS.lib", fast = "build/sf_bank/views/sf_bank_FF.lib", typical = "build/sf_bank/views/sf_bank_TT.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine chains are stitched by location after the first global placement, and the bank chains are stitched inside each partition"
