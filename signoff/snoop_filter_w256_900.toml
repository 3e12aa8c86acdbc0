# The derivative W256: the base top's layout with the derivative bank in its eight places (make
# snoop_filter_w256-final). The netlist is the base top's, and [frozen] holds the layout to the base top's.
include = "signoff/snoop_filter_w256_900.limits.toml"
design = "designs/snoop_filter_w256.json"

[files]
synth = "build/snoop_filter/synth/snoop_filter.v"
def = "build/snoop_filter_w256/final/snoop_filter.def"
gds = "build/snoop_filter_w256/final/snoop_filter.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.func.sdc"]
vars = { SF_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.shift.sdc"]
vars = { SF_GRADE = "900" }

# POWER
# The testbench's clock follows +period_ns, so the workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=1.111"

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "sf_bank"
lef = "build/sf_bank_w256/views/sf_bank.lef"
gds = "build/sf_bank_w256/final/sf_bank.gds"
lib = { slow = "build/sf_bank_w256/views/sf_bank_SS.lib", fast = "build/sf_bank_w256/views/sf_bank_FF.lib", typical = "build/sf_bank_w256/views/sf_bank_TT.lib" }
report = "build/signoff/sf_bank_w256_900/report.json"

# FROZEN LAYOUT
# Every cell, net, wire and via of the base top, built in the same run; only the banks' views differ.
[frozen]
start = "build/snoop_filter/final/snoop_filter.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the derivative's top is the base top's layout itself, with the derivative bank as a drop-in partition"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine chains are stitched by location after the first global placement, and the bank chains are stitched inside each partition"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["req0_flit[62]", "req0_flit[63]", "req1_flit[62]", "req1_flit[63]", "req2_flit[62]", "req2_flit[63]", "req3_flit[62]", "req3_flit[63]"]
reason = "reserved flit bits, which the interface specification says are ignored"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["gen_pair[*].u_node.acknowledge_q", "gen_pair[*].u_node.request_q", "u_node0.acknowledge_q", "u_node0.request_q"]
reason = "four-phase request and acknowledge levels of the ring nodes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["gen_pair[*].u_node.command_q", "gen_pair[*].u_node.command_write_q", "u_node0.command_q", "u_node0.command_write_q"]
reason = "the ring command is held while the ring side's request is high, and the core side takes it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["gen_pair[*].u_node.result_data_q", "gen_pair[*].u_node.result_status_q", "u_node0.result_data_q", "u_node0.result_status_q"]
reason = "the result is held while the core side's acknowledge is high, and the ring side takes it only after the synchronized acknowledge rises"
