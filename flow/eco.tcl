# FIGURES
# Each mode's setup at SS and hold at FF, with their TNS, and the pins over a slew, capacitance or fanout limit,
# printed as one line a mode and returned as a dict of mode and figures
proc eco_figures {label} {
    set figures {}
    foreach mode {func shift} {
        set values [list setup_SS_ps [worst_slack -max -scene ${mode}_SS] \
            setup_tns_ps [total_negative_slack -max -scene ${mode}_SS] hold_FF_ps [worst_slack -min -scene ${mode}_FF] \
            hold_tns_ps [total_negative_slack -min -scene ${mode}_FF]]
        with_port_free scan_en [dict create $mode [expr {$mode eq "func" ? 0 : 1}]] {
            set_mode $mode
            lappend values slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                fanout [sta::max_fanout_violation_count]
        }
        dict set figures $mode $values
        set text [lmap {name value} $values {
            format "%s %s" $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]
        }]
        puts "eco: $label $mode [join $text { }]"
    }
    set_mode func
    return $figures
}

# MISSES
# The ends under TARGET at any of the scenes, as a dict of pin and worst slack, from the timer's end report
proc eco_misses {side scenes target} {
    set misses {}
    foreach scene $scenes {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $target -format end -digits 3
        }
        foreach line [split $text \n] {
            if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} continue
            set fields {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)}
            if {![regexp $fields $line -> pin slack]} {
                error "eco: cannot read the end report line '$line'"
            }
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
        }
    }
    return $misses
}

proc eco_limit_count {figures} {
    set count 0
    dict for {mode values} $figures {
        foreach limit {slew capacitance fanout} { incr count [dict get $values $limit] }
    }
    return $count
}

# REPAIR
# The routed repair times on the router's own extraction, which reads other slack than sign-off's parasitics.
# Setup gets the targets plus the largest gap between the two readings over the worst 200 ends that miss. Each
# end that misses hold gets its own gap as extra hold uncertainty at its register's clock pin instead, because
# the gap differs from path to path (0 to 9 ps at the top) and one margin for all would pad thousands of ends
# that meet. Ports have no clock pin, so their largest gap goes on the hold margin. The uncertainty goes again
# after the repair. WRAPPER, where given, is a command that runs the repair script. Returns 0 when nothing
# misses.
proc eco_repair {figures setup_target hold_target top_layer {wrapper ""}} {
    set late [eco_misses max {func_SS shift_SS} $setup_target]
    set early {}
    foreach mode {func shift} { dict set early $mode [eco_misses min ${mode}_FF $hold_target] }
    set limits [eco_limit_count $figures]
    set holds [llength [lsort -unique [concat {*}[lmap {mode misses} $early { dict keys $misses }]]]]
    puts "eco: [dict size $late] ends under the setup target of $setup_target ps, $holds under the hold target of\
        $hold_target ps, $limits limit violations"
    if {![dict size $late] && !$holds && !$limits} {
        puts "eco: every end meets the targets, nothing to fix"
        return 0
    }

    set setup_gap 0.0
    if {[dict size $late]} {
        set worst [lrange [lsort -stride 2 -index 1 -real $late] 0 399]
        set own [with_own_extraction { eco_misses max {func_SS shift_SS} 1e6 }]
        foreach {pin slack} $worst {
            if {[dict exists $own $pin]} { set setup_gap [expr {max($setup_gap, [dict get $own $pin] - $slack)}] }
        }
    }

    set widened {}
    set hold_gap 0.0
    if {$holds} {
        lassign [with_own_extraction {
            list [dict map {mode misses} $early { dict map {pin slack} $misses { eco_hold_end $pin ${mode}_FF } }] \
                [eco_misses min {func_FF shift_FF} 1e6]
        }] own own_ends
        set unclocked 0
        dict for {mode misses} $early {
            dict for {pin slack} $misses {
                lassign [dict get $own $mode $pin] own_slack uncertainty
                set clock_pin [eco_clock_pin $pin]
                if {$clock_pin eq "" || $own_slack eq ""} {
                    incr unclocked
                    if {[dict exists $own_ends $pin]} {
                        set hold_gap [expr {max($hold_gap, [dict get $own_ends $pin] - $slack)}]
                    }
                    continue
                }
                if {$own_slack <= $slack} continue
                set value [expr {$uncertainty + $own_slack - $slack}]
                if {![dict exists $widened $mode $clock_pin] || $value > [dict get $widened $mode $clock_pin]} {
                    dict set widened $mode $clock_pin $value
                }
            }
        }
        set pins 0
        dict for {mode values} $widened {
            set_mode $mode
            dict for {clock_pin value} $values { set_clock_uncertainty -hold $value [get_pins $clock_pin] }
            incr pins [dict size $values]
        }
        set_mode func
        puts "eco: $pins clock pins (both modes) get the gap to sign-off's hold reading as uncertainty for the\
            repair, $unclocked ends without one (ports) share the largest of theirs as margin"
    }

    set setup_margin [format %.1f [expr {$setup_target + $setup_gap}]]
    set hold_margin [format %.1f [expr {$hold_target + $hold_gap}]]
    puts "eco: own extraction reads up to [format %.1f $setup_gap] ps more setup, so the repair aims at\
        $setup_margin ps of setup and $hold_margin ps of hold"
    if {$wrapper eq ""} {
        routed_repair $setup_margin $hold_margin $top_layer
    } else {
        {*}$wrapper [list routed_repair $setup_margin $hold_margin $top_layer]
    }

    dict for {mode values} $widened {
        set_mode $mode
        unset_clock_uncertainty -hold [get_pins [dict keys $values]]
    }
    set_mode func
    return 1
}

# Hold slack and clock uncertainty of the worst path to an end at a scene, empty for a port or where none is timed
proc eco_hold_end {pin scene} {
    if {[eco_clock_pin $pin] eq ""} { return {"" 0.0} }
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -to [get_pins $pin] -format full_clock_expanded -digits 3
    }
    set slack ""
    set uncertainty 0.0
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
    return [list $slack $uncertainty]
}

# The clock pin of the register or SRAM whose data pin ends a path, empty for ports
proc eco_clock_pin {pin} {
    if {![regexp {^(.*)/[^/]+$} $pin -> instance]} { return "" }
    foreach name {CLK clk} {
        if {[llength [get_pins -quiet $instance/$name]]} { return $instance/$name }
    }
    return ""
}

# FINISH
# As after detailed routing: antennas, fillers of every threshold without decaps, supplies, then the router's
# checks. Where nothing was routed here, the router's count of the routing stage stands.
proc eco_finish {antenna_report} {
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas != 0} { error "eco: $antennas antenna violations" }
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
    check_placement -verbose
    lassign [router_checks] wiring violations
    set routed [expr {$violations eq "" ? "nothing routed here" : "$violations router violations"}]
    puts "eco: $routed, $wiring wiring faults"
    if {$wiring || ($violations ne "" && $violations)} { error "eco: the routing is not clean" }
}

# CHANGES
# Each cell's master and each signal net's wiring, to compare before and after
proc eco_layout {} {
    set cells {}
    set nets {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set nets [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire getLength] [$wire count]"}]
    }
    return [list $cells $nets]
}

# Filler cells are left out. The list of changes goes to FILE.
proc eco_changes {before after file} {
    lassign $before cells_before nets_before
    lassign $after cells_after nets_after
    set filler {^FILLER}
    set added {}
    set resized {}
    set removed {}
    dict for {name master} $cells_after {
        if {[regexp $filler $master]} continue
        if {![dict exists $cells_before $name]} {
            lappend added "added $name $master"
        } elseif {[dict get $cells_before $name] ne $master} {
            lappend resized "resized $name [dict get $cells_before $name] $master"
        }
    }
    dict for {name master} $cells_before {
        if {![regexp $filler $master] && ![dict exists $cells_after $name]} {
            lappend removed "removed $name $master"
        }
    }
    set rerouted {}
    dict for {name wire} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $wire} {
            lappend rerouted "rerouted $name"
        }
    }
    set out [open $file w]
    puts $out [join [concat $added $resized $removed $rerouted] \n]
    close $out
    puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
        [llength $rerouted] nets rerouted (see $file)"
}

# VERDICT
# Every mode must meet the targets and the limits on sign-off's parasitics.
proc eco_verdict {figures setup_target hold_target} {
    set missed {}
    dict for {mode values} $figures {
        if {[dict get $values setup_SS_ps] < $setup_target} { lappend missed "$mode setup" }
        if {[dict get $values hold_FF_ps] < $hold_target} { lappend missed "$mode hold" }
        if {[eco_limit_count [dict create $mode $values]]} { lappend missed "$mode limits" }
    }
    return $missed
}
