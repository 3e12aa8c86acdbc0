source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(RESULTS)/placed.odb
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# PLACED TIMING
# Slow corner with the banks' slow views, ideal clocks with the constraints' uncertainty and derates, wires
# estimated from placement.
set reports $::env(REPORTS)
set mode $::env(MODE)
check_constrained
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_$mode.rpt
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == sf_bank" *]]
report_checks -path_delay max -to [get_pins $bank_pins -filter "direction == input"] -group_path_count 10 \
    -sort_by_slack -digits 1 > $reports/place_bank_paths_$mode.rpt
report_checks -path_delay max -through [get_pins $bank_pins -filter "direction == output"] -group_path_count 10 \
    -sort_by_slack -digits 1 >> $reports/place_bank_paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical_$mode.rpt

set block [ord::get_db_block]
set counts [threshold_counts]
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $reports/place_summary_$mode.rpt w]
puts $summary "mode $mode"
puts $summary "corner SS"
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
puts $summary "standard_cells $cells"
dict for {vt count} $counts { puts $summary "cells_$vt $count" }
close $summary
