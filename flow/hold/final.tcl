source [file join [file dirname [info script]] .. snoop_filter libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]
source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]
source [file join [file dirname [info script]] .. .. tools rule_check.tcl]

read_db $::env(RESULTS)/eco.odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# SUPPLIES
check_supply_pins final

# ROUTER CHECKS
file mkdir $::env(RESULTS)/final
set antennas [check_antennas -report_file $::env(RESULTS)/final/antennas.rpt]
lassign [router_checks] wiring
set violations [router_rule_check $::env(RESULTS)/final/rules.rpt]
puts "final: $antennas antenna violations, $wiring wiring faults, $violations rule violations"
if {$antennas || $wiring || $violations} { error "final: the changed layout is not clean" }

# RESULTS
set final $::env(RESULTS)/final
file mkdir $final
write_final $final/snoop_filter

# EXTRACTED TIMING
extract_final $final/snoop_filter
