source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. slack_groups.tcl]

load_flat

# CONSTRAINTS
# The functional mode alone, loaded as the flat timing check loads it: parasitics before the constraints and
# again after them, clocks propagated once the top has a tree, and the SRAMs' setup check derated by 10%, which
# the top's constraints leave out. Estimated levels miss the parasitics of a few nets, so only final layouts
# are read with every check.
read_flat_parasitics
set final [expr {[dict size [dict filter $origins value "final layout,*"]] == 2}]
set ::clock_tree_built [expr {![string match "placed *" [dict get $origins snoop_filter]]}]
if {$final} { read_checked_sdc $::env(SDC_FUNC) } else { read_sdc $::env(SDC_FUNC) }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
read_flat_parasitics
set unannotated [unannotated_drivers]
if {$final} {
    if {[llength $unannotated]} { error "histogram: no parasitics on the nets of [lrange $unannotated 0 9]" }
    check_constrained
}

# SLACK BY PATH GROUP
set paths [endpoint_paths flat [dict create {*}[concat {*}[lmap bank $banks { list $bank 1 }]]]]
check_inputs_unchanged
set header [list corner $corner mode func grade $::env(SF_GRADE) \
    period_ps [format %.0f [get_property [get_clocks clk] period]] \
    clocks [expr {$::clock_tree_built ? "propagated" : "ideal, the top has no tree yet"}] \
    nets_without_parasitics [llength $unannotated]]
dict for {level origin} $origins { lappend header source_$level $origin }
write_slack_groups $::env(REPORT) flat $header $paths
puts [exec cat $::env(REPORT)]
