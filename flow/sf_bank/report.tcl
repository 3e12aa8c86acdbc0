source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(OUT_DIR)/placed.odb
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# PLACED TIMING
# Slow corner, ideal clocks with the constraints' uncertainty and derates, wires estimated from placement.
set report $::env(REPORT)
check_constrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical

set worst [worst_slack -max]
set total [total_negative_slack -max]
set counts [threshold_counts]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $report w]
puts $summary "mode $::env(MODE)"
puts $summary "corner $corner"
puts $summary [format "wns_ps %.1f" [expr {min(0.0, $worst)}]]
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "tns_ps %.1f" $total]
puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
puts $summary "standard_cells $cells"
dict for {vt count} $counts { puts $summary "cells_$vt $count" }
close $summary
puts [exec cat $report]
