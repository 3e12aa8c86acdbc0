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
set sram_cells [get_lib_cells */fakeram*]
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

# BANK PORT DELAYS
# The delay outside each bank pin, counted as the bank's own constraints count it, from the mean clock arrival
# at that bank's registers. An input's is the arrival at the first cell pin inside the bank. An output's is the
# period less the required time at the last cell pin inside the bank and the uncertainty, for setup, and the
# required time less that mean and the hold uncertainty, negated, for hold. The required time is the path's, its
# arrival there plus its setup slack or less its hold slack, because a pin's own required time is that of its
# worst path in any scene. The worst path through each pin
# gives the figure, and the bank's own wire from its edge to that cell counts outside, which errs on the safe
# side for setup. One line per mode, pin and instance, in ps. The functional pins are measured in func, and the
# scan chain pins in shift, since case analysis holds the chains still in func. scan_en is a constant in both.
proc pin_point {path bank direction} {
    set inside [lmap point [get_property $path points] {
        if {![string match $bank/* [get_full_name [get_property $point pin]]]} continue
        set point
    }]
    if {![llength $inside]} { error "flat: a path through the edge of $bank has no pin inside it" }
    lindex $inside [expr {$direction eq "input" ? 0 : "end"}]
}

if {$::clock_tree_built} {
    set uncertainty [dict create max 40.0 min 10.0]
    set ports [open $out/bank_ports.txt w]
    puts $ports "# mode bank pin direction setup_delay_ps hold_delay_ps"
    foreach mode {func shift} pattern {{name != clk && name !~ scan_*} {name =~ scan_in* || name =~ scan_out*}} {
        set_mode $mode
        set scene ${mode}_$corner
        set period [get_property [get_clocks clk] period]
        set buses {}
        foreach bank $banks {
            set reference [lindex [latency_figures [register_clock_pins clk $bank/]] 1]
            foreach pin [get_pins -filter $pattern $bank/*] {
                set direction [get_property $pin direction]
                set delays {}
                foreach delay {max min} {
                    set path [lindex [find_timing_paths -through $pin -scenes $scene -path_delay $delay] 0]
                    if {$path eq ""} { error "flat: no $delay path through [get_full_name $pin] in $mode" }
                    set point [pin_point $path $bank $direction]
                    set arrival [get_property $point arrival]
                    set slack [get_property $path slack]
                    if {$direction eq "input"} {
                        lappend delays [expr {$arrival - $reference}]
                    } elseif {$delay eq "max"} {
                        lappend delays [expr {$period + $reference - ($arrival + $slack) - [dict get $uncertainty max]}]
                    } else {
                        lappend delays [expr {$reference + [dict get $uncertainty min] - ($arrival - $slack)}]
                    }
                }
                puts $ports [format "%s %s %s %s %.1f %.1f" $mode $bank [get_property $pin name] $direction {*}$delays]

                # Largest setup delay and smallest hold delay of each bus over all instances
                regsub {\[\d+\]$} [get_property $pin name] {} bus
                lassign $delays setup hold
                if {[dict exists $buses $bus]} {
                    lassign [dict get $buses $bus] worst_setup worst_hold
                    set setup [expr {max($setup, $worst_setup)}]
                    set hold [expr {min($hold, $worst_hold)}]
                }
                dict set buses $bus [list $setup $hold]
            }
        }
        if {![dict size $buses]} { error "flat: no bank pins measured in $mode" }
        dict for {bus figures} $buses {
            puts $summary [format "%s bank_port %s setup_delay_ps %.1f hold_delay_ps %.1f" $scene $bus {*}$figures]
        }
    }
    close $ports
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
