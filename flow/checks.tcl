# Constraints are read with their messages kept, so that a pattern that matches nothing stops the run. Two
# notes are expected and pass: a mode with several scenes (STA-1556), where modes are timed at several corners,
# and the fast RVT library's XNOR and XOR arcs that the slow one lacks (STA-1122), met when a timing update
# inside the constraints links both.
proc read_checked_sdc {file {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    with_output_to_variable messages { read_sdc {*}$options $file }
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING STA-(?!1556\]|1122\])[0-9]+\].*$|^\[ERROR.*$} $messages line]} {
        error "constraints: $file: $line"
    }
}

# Every endpoint must be timed, every input and output must have a delay, and no register may go unclocked.
proc check_constrained {} {
    with_output_to_variable messages {
        check_setup -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    puts -nonewline $messages
    if {[string trim $messages] ne ""} { error "constraints: check_setup is not clean" }
}

# Cells of the threshold groups, by the kit's suffix
proc threshold_counts {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    return $counts
}

# Every cell's supply pins, fillers and tree buffers too, must be on the nets of their names.
proc check_supply_pins {stage} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {VDD VSS} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $pin} { error "$stage: [$inst getName]/$pin is not on $pin" }
        }
    }
}
