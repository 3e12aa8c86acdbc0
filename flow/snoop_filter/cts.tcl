source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $::env(RESULTS)/clock.odb
set constraints [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
read_scenes $constraints
source $platform/setRC.tcl

# CELL CHOICE
# From here on clock gates may be sized and copied, but not into the DC variants, which have no test enable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}

# The delay cells are freed for hold repair, which pads about 4,500 scan and port paths by 10 to 20 ps at FF.
unset_dont_use {HB*xp67_ASAP7*}

# CLOCK WIRES
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# Arrival at each bank's clock pin at SS, ahead of the bank's own insertion delay
foreach bank [lsort [lmap cell [get_cells -filter "ref_name == sf_bank" *] { get_full_name $cell }]] {
    report_arrival -scene func_SS -digits 1 [get_pins $bank/clk]
}

# PROPAGATED CLOCKS
# With the trees built, the constraints are read again, so that the port budgets count from the registers'
# mean clock arrival at each corner.
set ::clock_tree_built 1
dict for {mode file} $constraints { read_checked_sdc $file $mode }
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    check_constrained
}
puts [format "cts: clk mean arrival %.1f ps at SS" [mean_clock_arrival clk func_SS]]
puts [format "cts: ring_clk mean arrival %.1f ps at SS" [mean_clock_arrival ring_clk func_SS]]

# REPAIR
# Limits first (the scan enable reaches every flop), then setup, which the slow corner sets, and hold, which the
# fast corner sets, in both modes. Hold keeps 12 ps in hand: the ECO stage's few ps, and the 9 ps by which
# the router's own extraction read hold better than sign-off's parasitics. The ECO stage settles the rest on those.
estimate_parasitics -placement
with_port_free scan_en {func 0 shift 1} { repair_design -slew_margin 10 }
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
repair_hold_off_port_paths 5 -hold_margin 12 -hold_missed_only
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
stage_reports $::env(REPORTS)/cts
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
