source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. slack_groups.tcl]

# DESIGN
# The top alone from the database DATABASE, in its functional mode at the slow corner, each bank timed by its
# slow view. Wires estimated from placement take the flow's routing layers.
set database $::env(DATABASE)
read_level_database $database
set parasitics [read_level_constraints $::env(SDC_FUNC) $database { set_routing_layers -signal M2-M7 -clock M4-M7 }]
check_constrained

# SLACK BY PATH GROUP
set banks {}
foreach cell [get_cells -filter "ref_name == sf_bank" *] { dict set banks [get_full_name $cell] 1 }
if {[dict size $banks] != 8} { error "histogram: [dict size $banks] instances of sf_bank, not 8" }
set paths [endpoint_paths snoop_filter $banks]
check_watched_unchanged
set header [list database $database bank_view $::env(BANK_VIEWS)/sf_bank_$corner.lib corner $corner mode func \
    grade $::env(SF_GRADE) period_ps [format %.0f [get_property [get_clocks clk] period]] \
    clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no tree in the database"}] parasitics $parasitics]
write_slack_groups $::env(REPORT) snoop_filter $header $paths
puts [exec cat $::env(REPORT)]
