include = "signoff/snoop_filter.limits.toml"
name = "snoop_filter-hold"
design = "build/hold/src/designs/snoop_filter.json"

[files]
synth = "build/hold/synth/snoop_filter.v"
def = "build/hold/final/snoop_filter.def"
gds = "build/hold/final/snoop_filter.gds"

# BASE LAYERS OF RELEASE 1.2
# Release 1.3 changes metal only, on M1 to M5 and the vias between them, where the spares' pins are joined and the
# changed nets run. The spine's bus and clock trunk on M6 and M7 and the grid on M8 and M9 stay as they are.
[frozen]
start = "build/snoop_filter/final/snoop_filter.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the base layers of release 1.2, which sets the revision to 0x01 by moving bit 0 to its tie-high cell"

# No cell is added or removed in the layout (base_layers). The revision's bit 0 moves from its tie-low cell to the
# tie-high cell beside it, whose output was open in release 1.2, and these figures count that tie-high cell as
# added and the tie-low cell, now open, as removed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31

# FAULTS
# The ECO stage with one of its edits left out must fail the proof against the changed RTL's netlist.
[[fault]]
name = "port_3_ungated"
patch = "tests/cases/fault_hold_port3_ungated.patch"
build = "make hold-rebuild"
fails = "equiv"
needs = ["build/snoop_filter/final/snoop_filter.odb", "build/snoop_filter/final/snoop_filter.def", "build/snoop_filter/final/snoop_filter.gds", "build/snoop_filter/final/snoop_filter.v", "build/sf_bank/final/sf_bank.def", "build/sf_bank/final/sf_bank.gds"]

[[fault]]
name = "revision_on_old_tie"
patch = "tests/cases/fault_hold_revision_low.patch"
build = "make hold-rebuild"
fails = "equiv"
needs = ["build/snoop_filter/final/snoop_filter.odb", "build/snoop_filter/final/snoop_filter.def", "build/snoop_filter/final/snoop_filter.gds", "build/snoop_filter/final/snoop_filter.v", "build/sf_bank/final/sf_bank.def", "build/sf_bank/final/sf_bank.gds"]

# Equivalence holds scan_en at 0, so a hold flop left off the scan enable is for the project's scan flush to find.
[[fault]]
name = "hold_flop_scan_enable_tied"
patch = "tests/cases/fault_hold_scan_enable_tied.patch"
build = "make hold-rebuild"
command = "make hold-rebuild HOLD_GOALS=hold-scan"
says = "FAIL build/hold/checks/scan/snoop_filter.log"
needs = ["build/snoop_filter/final/snoop_filter.odb", "build/snoop_filter/final/snoop_filter.def", "build/snoop_filter/final/snoop_filter.gds", "build/snoop_filter/final/snoop_filter.v", "build/sf_bank/final/sf_bank.def", "build/sf_bank/final/sf_bank.gds", "build/sf_bank/final/sf_bank.v", "build/hold/final/snoop_filter.v"]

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
