# SETUP SLACK BY PATH GROUP
# The worst setup path to every timing endpoint of the mode of commands, put into a group by its startpoint and
# endpoint, and each group's slack as a histogram. A context is sf_bank (the bank alone), snoop_filter (the top,
# each bank a macro timed by its Liberty view) or flat (the top with the netlists of its eight banks).
set slack_groups {sram_to_compare prefix_loop bank_internal bank_ports spine port_to_port top_ports}

# The groups that a context can hold. The top alone sees no SRAM and no prefix table, and the bank alone has
# neither spine nor top ports.
proc context_groups {context} {
    switch $context {
        sf_bank { list sram_to_compare prefix_loop bank_internal bank_ports port_to_port }
        snoop_filter { list bank_ports spine port_to_port top_ports }
        flat { set ::slack_groups }
        default { error "slack groups: no context $context" }
    }
}

# Synthesis flattens the bank and keeps each instance path as the prefix of its cells' names, with dots.
set prefix_table_instance u_prefix_table

# LEVEL DATABASE
# A database whose inputs may be written again by a running flow is watched, and the report is refused if
# any changed during the session.
set watched_inputs {}

proc watch_file {file} {
    if {![file exists $file]} { error "slack groups: no file $file" }
    dict set ::watched_inputs $file [file mtime $file]
}

proc check_watched_unchanged {} {
    dict for {file time} $::watched_inputs {
        if {![file exists $file] || [file mtime $file] != $time} {
            error "slack groups: $file was written again during this session: run again"
        }
    }
}

proc read_level_database {database} {
    watch_file $database
    set spef [file rootname $database].spef
    if {[file exists $spef]} { watch_file $spef }
    read_db $database
}

# Drivers with loads whose nets lack parasitics, wholly or in part. A routed layout leaves only outputs that
# drive nothing.
proc drivers_without_parasitics {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)} \
        $report -> count whole partial part]} {
        error "slack groups: unreadable parasitic annotation report"
    }
    set missing {}
    foreach name [regexp -all -inline {\S+} "$whole $part"] {
        set net [get_nets -quiet -of_objects [concat [get_ports -quiet $name] [get_pins -quiet $name]]]
        if {$net eq ""} continue
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$loads > 0} { lappend missing $name }
    }
    return $missing
}

# Parasitics of a level's database: the SPEF written beside it (a final layout), else extracted where it is
# routed, else estimated from placement after the script estimate_setup. Returns where they came from.
proc level_parasitics {database {estimate_setup {}}} {
    global platform
    set spef [file rootname $database].spef
    if {[file exists $spef]} {
        read_spef $spef
        check_annotated $spef
        return "read from $spef"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        check_annotated "the extraction"
        return "extracted from the routed database"
    }
    source $platform/setRC.tcl
    uplevel #0 $estimate_setup
    estimate_parasitics -placement
    return "estimated from placement"
}

proc check_annotated {source} {
    set missing [drivers_without_parasitics]
    if {[llength $missing]} { error "slack groups: $source gives no parasitics on the nets of [lrange $missing 0 9]" }
}

# A clock has a tree when no register is clocked from the net of its source port. Clocks without a source
# (virtual) are left out.
proc clock_tree_exists {} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $source]] {
                if {[get_property $pin is_register_clock]} { return 0 }
            }
        }
    }
    return 1
}

# The constraints of the mode, read with ideal clocks, and read again with the tree when the database has one,
# so that the port budgets count from the registers' mean clock arrival. The parasitics come after each reading,
# because output loads set later are otherwise timed wrongly.
proc read_level_constraints {sdc database {estimate_setup {}}} {
    set ::clock_tree_built 0
    read_checked_sdc $sdc
    set origin [level_parasitics $database $estimate_setup]
    if {[clock_tree_exists]} {
        set ::clock_tree_built 1
        read_checked_sdc $sdc
        set_propagated_clock [all_clocks]
        level_parasitics $database $estimate_setup
    }
    return $origin
}

# CLASSIFICATION
# Where an end of a path lies: port, top, or the name of the bank instance that holds it. At the top a bank's own
# pin counts as in that bank.
proc path_side {object banks} {
    if {[get_property $object is_port]} { return port }
    set cell [get_full_name [get_property $object instance]]
    set head [lindex [split $cell /] 0]
    if {[dict exists $banks $head]} { return $head }
    return top
}

# A path's group, from its startpoint and endpoint. SRAM starts come first, then prefix table ends, then ports.
# The prefix table's clock gates count as its registers. At the top alone a path from a bank back to the same
# bank runs through the top's logic, so it crosses the bank's edge.
proc path_group {context banks start end} {
    set from [path_side $start $banks]
    set to [path_side $end $banks]
    if {$from ne "port" && [string match fakeram* [get_property [get_property $start instance] ref_name]]} {
        return sram_to_compare
    }
    if {$to ne "port"} {
        set cell [get_full_name [get_property $end instance]]
        if {$to ne "top"} { set cell [string range $cell [string length $to/] end] }
        if {[string match $::prefix_table_instance.* $cell]} { return prefix_loop }
    }
    if {$from eq "port" && $to eq "port"} { return port_to_port }
    if {$from eq "port" || $to eq "port"} { return [expr {$context eq "sf_bank" ? "bank_ports" : "top_ports"}] }
    if {$context eq "sf_bank"} { return bank_internal }
    if {$from eq "top" && $to eq "top"} { return spine }
    if {$context eq "flat" && $from eq $to} { return bank_internal }
    return bank_ports
}

# ENDPOINTS
# {group slack startpoint endpoint scan} of the worst setup path to each endpoint, worst first. The timer gives one
# path an endpoint in each path group, so an endpoint met twice keeps its first and worst. The timer checks the
# scan flops' SI pins in the functional mode too, so they stay endpoints, and scan marks them.
proc endpoint_paths {context banks} {
    set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set seen {}
    set paths {}
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set name [get_full_name $endpoint]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set start [get_property $end startpoint]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { error "slack groups: no slack at $name: $slack" }
        set scan [expr {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SI"}]
        lappend paths [list [path_group $context $banks $start $endpoint] $slack [get_full_name $start] $name $scan]
    }
    if {![llength $paths]} { error "slack groups: no constrained setup path" }
    lsort -real -index 1 $paths
}

# HISTOGRAM
# {from to count} in 25 ps bins from the bin of the worst slack up to 200 ps, and one bin above, whose upper end
# is "above". Each bin holds its lower end. A group whose worst slack is above 200 ps has that bin alone.
proc slack_bins {slacks} {
    set width 25.0
    set last 200.0
    set low [expr {min($last, $width * floor([tcl::mathfunc::min {*}$slacks] / $width))}]
    set bins {}
    for {set from $low} {$from < $last} {set from [expr {$from + $width}]} {
        set to [expr {$from + $width}]
        set count 0
        foreach slack $slacks { if {$slack >= $from && $slack < $to} { incr count } }
        lappend bins [list $from $to $count]
    }
    set count 0
    foreach slack $slacks { if {$slack >= $last} { incr count } }
    lappend bins [list $last above $count]
    return $bins
}

# Endpoints with negative slack
proc failing_count {slacks} {
    set count 0
    foreach slack $slacks { if {$slack < 0} { incr count } }
    return $count
}

# REPORT
# The header lines (name value pairs) first, then a summary table and each group's histogram with its worst path.
# The timer's own worst slack must be the worst of the endpoints found, and every endpoint must fall in a group
# of the context.
proc write_slack_groups {file context header paths} {
    set groups [context_groups $context]
    set worst [worst_slack -max]
    set found [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 1 }]]
    if {abs($worst - $found) > 0.01} {
        error "slack groups: worst endpoint slack [format %.2f $found] ps is not the timer's [format %.2f $worst] ps"
    }
    foreach path $paths {
        lassign $path group slack start end
        if {$group ni $groups} { error "slack groups: $start to $end is in $group, which $context cannot hold" }
        dict lappend members $group $path
    }
    if {![info exists members]} { set members {} }

    set out [open $file w]
    puts $out "context $context"
    foreach {name value} $header { puts $out "$name $value" }
    puts $out "endpoints [llength $paths]"
    puts $out "scan_input_endpoints [tcl::mathop::+ {*}[lmap path $paths { lindex $path 4 }]]"
    puts $out [format "worst_slack_ps %.1f" $worst]
    puts $out [format "tns_ps %.1f" [total_negative_slack -max]]
    puts $out "failing_endpoints [failing_count [lmap path $paths { lindex $path 1 }]]"

    # SUMMARY
    puts $out ""
    puts $out [format "%-16s %9s %11s %9s %8s" group endpoints scan_inputs worst_ps failing]
    foreach group $::slack_groups {
        if {$group ni $groups} {
            puts $out [format "%-16s %9s %11s %9s %8s" $group n/a n/a n/a n/a]
            continue
        }
        set group_paths [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        if {![llength $group_paths]} {
            puts $out [format "%-16s %9d %11d %9s %8d" $group 0 0 none 0]
            continue
        }
        set slacks [lmap path $group_paths { lindex $path 1 }]
        puts $out [format "%-16s %9d %11d %9.1f %8d" $group [llength $slacks] \
            [tcl::mathop::+ {*}[lmap path $group_paths { lindex $path 4 }]] [tcl::mathfunc::min {*}$slacks] \
            [failing_count $slacks]]
    }

    # GROUPS
    foreach group $groups {
        puts $out ""
        puts $out "group $group"
        if {![dict exists $members $group]} {
            puts $out "endpoints 0"
            continue
        }
        set group_paths [dict get $members $group]
        set slacks [lmap path $group_paths { lindex $path 1 }]
        lassign [lindex $group_paths 0] name slack start end
        puts $out "endpoints [llength $slacks]"
        puts $out [format "worst_slack_ps %.1f" $slack]
        puts $out "failing [failing_count $slacks]"
        puts $out "worst_startpoint $start"
        puts $out "worst_endpoint $end"

        # The worst path that ends at no scan input, which the functional figure is
        set functional [lsearch -inline -index 4 $group_paths 0]
        if {[llength $functional]} {
            lassign $functional name slack start end
            puts $out [format "functional_worst_slack_ps %.1f" $slack]
            puts $out "functional_worst_startpoint $start"
            puts $out "functional_worst_endpoint $end"
        } else {
            puts $out "functional_worst_slack_ps none"
        }
        puts $out [format "%-20s %9s" slack_ps endpoints]
        foreach bin [slack_bins $slacks] {
            lassign $bin from to count
            set label [expr {$to eq "above" ? [format "%.0f and above" $from] : [format "%.0f to %.0f" $from $to]}]
            puts $out [format "%-20s %9d" $label $count]
        }
    }
    close $out
}
