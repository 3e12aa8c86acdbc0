source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

load_flat

# SCENES
# Both modes at this session's corner. ASAP7 has one set of extraction rules, so the slow corner's max RC and the
# fast corner's min RC are the same parasitics.
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
dict for {mode file} $modes { set_mode $mode }
dict for {mode file} $modes { define_scene ${mode}_$corner -mode $mode -liberty $liberty }

# CONSTRAINTS
# The parasitics are read before the constraints, so that the port budgets count from the extracted clock arrival,
# and again after them, since output loads set later are otherwise timed wrongly. Flat, the mean arrival that the
# budgets count from takes in the banks' registers too (port_reference_ps).

# A level timed from estimates lacks the parasitics of a few nets, at which the checked reading would stop, and a
# placed top has no tree yet, so its clocks stay ideal. Such figures are reported and fail.
read_flat_parasitics
set final [expr {[dict size [dict filter $origins value "final layout,*"]] == 2}]
set ::clock_tree_built [expr {![string match "placed *" [dict get $origins snoop_filter]]}]
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
dict for {mode file} $modes {
    if {$final} { read_checked_sdc $file $mode } else { read_sdc -mode $mode $file }
    set_mode $mode
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

    # The bank's constraints also derate the SRAMs' setup check by 10%, which the top's leave out, so it is
    # added here.
    set_timing_derate -late 1.10 -cell_check $sram_cells
}
read_flat_parasitics
set unannotated [unannotated_drivers]
if {$final} {
    if {[llength $unannotated]} { error "flat: no parasitics on the nets of [lrange $unannotated 0 9]" }
    dict for {mode file} $modes {
        set_mode $mode
        check_constrained
    }
}

# BANK BOUNDARY
set bank_inputs [get_pins -filter "direction == input && name != clk" u_bank*/*]
set bank_outputs [get_pins -filter "direction == output" u_bank*/*]

# Worst slack of the paths through the pins, or "none"
proc worst_through {scene delay pins} {
    set ends [find_timing_paths -through $pins -scenes $scene -path_delay $delay -group_path_count 1]
    if {![llength $ends]} { return none }
    format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

# SLACK AND PATHS
set out $::env(FLAT)/$corner
set summary [open $out/timing.summary w]
puts $summary "corner $corner"
dict for {level origin} $origins { puts $summary "source $level $origin" }
puts $summary "nets_without_parasitics [llength $unannotated]"
puts $summary "clocks [expr {$::clock_tree_built ? "propagated" : "ideal, the top has no tree yet"}]"
set misses {}
dict for {mode file} $modes {
    set scene ${mode}_$corner
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts $summary [format "%s setup_wns_ps %.1f" $scene [expr {min(0.0, $setup)}]]
    puts $summary [format "%s setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "%s setup_worst_ps %.1f" $scene $setup]
    puts $summary [format "%s hold_wns_ps %.1f" $scene [expr {min(0.0, $hold)}]]
    puts $summary [format "%s hold_tns_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
    puts $summary [format "%s hold_worst_ps %.1f" $scene $hold]
    puts $summary [format "%s port_reference_ps %.1f" $scene [mean_clock_arrival clk $scene]]
    foreach delay {max min} check {setup hold} {
        puts $summary "$scene top_to_bank_${check}_worst_ps [worst_through $scene $delay $bank_inputs]"
        puts $summary "$scene bank_to_top_${check}_worst_ps [worst_through $scene $delay $bank_outputs]"
    }
    if {$setup < 0} { lappend misses "$scene setup [format %.1f $setup] ps" }
    if {$hold < 0} { lappend misses "$scene hold [format %.1f $hold] ps" }

    set paths $out/$scene.paths
    file delete $paths
    foreach delay {max min} {
        report_checks -scenes $scene -path_delay $delay -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $paths
        report_checks -scenes $scene -path_delay $delay -group_path_count 50 -format end -digits 1 >> $paths
    }
    foreach direction {top_to_bank bank_to_top} pins [list $bank_inputs $bank_outputs] {
        foreach delay {max min} {
            report_checks -scenes $scene -through $pins -path_delay $delay -group_path_count 1 \
                -format full_clock_expanded -digits 1 > $out/$scene.$direction.$delay
            report_checks -scenes $scene -through $pins -path_delay $delay -group_path_count 50 \
                -format end -digits 1 >> $out/$scene.$direction.$delay
        }
    }
}

# CLOCKS AT THE BANK BOUNDARY
# The registers at either end of every path that crosses a bank's edge, taken from the worst path to each
# endpoint in the functional mode. Skew is the capturing register's latency less the launching one's.
# Not measured while the top has no tree.
if {$::clock_tree_built} {
    set_mode func
    foreach bank $banks {
        set inside {}
        set outside {}
        set skews {}
        set ends [find_timing_paths -through [get_pins -filter "name != clk" $bank/*] -scenes func_$corner \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set start [get_property $end startpoint]
            set capture [get_property $end endpoint_clock_pin]
            if {$capture eq "" || [get_property $start is_port]} continue
            set launch [get_pins -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
            if {[llength $launch] != 1} continue
            foreach pin [list $launch $capture] {
                if {[string match $bank/* [get_full_name $pin]]} { dict set inside $pin 1 } else { dict set outside $pin 1 }
            }
            lappend skews [expr {[latency $capture] - [latency $launch]}]
        }
        if {![llength $skews]} { error "flat: no register-to-register path across the edge of $bank" }
        puts $summary "$bank boundary_registers_bank [format_figures [latency_figures [dict keys $inside]]]"
        puts $summary "$bank boundary_registers_top [format_figures [latency_figures [dict keys $outside]]]"
        puts $summary [format "%s boundary_skew_ps min %.1f max %.1f paths %d" $bank \
            [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [llength $skews]]
    }
}

# VERDICT
# Slack is judged on the final layouts of both levels only.
check_inputs_unchanged
dict for {level origin} [dict filter $origins script {level origin} { expr {![string match "final layout,*" $origin]} }] {
    lappend misses "$level is timed from its $origin"
}
puts $summary "verdict [expr {[llength $misses] ? "fail: [join $misses {; }]" : "pass"}]"
close $summary
puts [exec cat $out/timing.summary]
