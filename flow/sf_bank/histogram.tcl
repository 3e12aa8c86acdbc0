source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. slack_groups.tcl]

# DESIGN
# The bank alone from the database DATABASE, in its functional mode at the slow corner
set database $::env(DATABASE)
read_level_database $database
set parasitics [read_level_constraints $::env(SDC_FUNC) $database]
check_constrained

# SLACK BY PATH GROUP
set paths [endpoint_paths sf_bank {}]
check_watched_unchanged
set header [list database $database corner $corner mode func grade $::env(SF_GRADE) \
    period_ps [format %.0f [get_property [get_clocks clk] period]] \
    clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no tree in the database"}] parasitics $parasitics]
write_slack_groups $::env(REPORT) sf_bank $header $paths
puts [exec cat $::env(REPORT)]
