source [file join [file dirname [info script]] .. libraries.tcl]

# LIBRARIES
# The corner's cells at all three thresholds, and the SRAMs' one typical view, which stands for every corner.
set corner $::env(CORNER)
set liberty [concat [cell_liberty $corner] [lmap sram $::env(SRAM_MACROS) { string cat $lib_dir/$sram.lib }]]
foreach file $liberty { read_liberty $file }

# LEVEL INPUTS
# A level's final netlist and parasitics, else those that parasitics.tcl wrote from its latest database. The
# third item says which, with the time the parasitics were written.
proc level_folder {level} {
    return [dict get [dict create sf_bank $::env(BANK_DIR) snoop_filter $::env(TOP_DIR)] $level]
}

proc level_inputs {level} {
    set final [level_folder $level]/final/$level
    set own $::env(FLAT)/$level/$level
    if {[file exists $final.v] && [file exists $final.spef]} {
        set files [list $final.v $final.spef]
        set origin "final layout"
    } elseif {[file exists $own.v] && [file exists $own.spef] && [file exists $own.origin]} {
        set files [list $own.v $own.spef]
        set file [open $own.origin]
        set origin [string trim [read $file]]
        close $file
    } else {
        error "no netlist and parasitics of $level: neither $final.spef nor $own.spef"
    }
    foreach file $files { watch_input $file }
    set written [clock format [file mtime [lindex $files 1]] -format "%Y-%m-%d %H:%M:%S"]
    return [concat $files [list "$origin, written $written"]]
}

# The other flows may write their results while a check reads them. A check whose inputs changed during its
# session stops.
set watched {}
proc watch_input {file} {
    global watched
    dict set watched $file [file mtime $file]
}

proc check_inputs_unchanged {} {
    global watched
    dict for {file time} $watched {
        if {[file mtime $file] != $time} { error "$file was written again during this session: run the check again" }
    }
}

# FLAT DESIGN
# Both final netlists, the bank module once, linked from Liberty alone into one flat network of the top and its
# eight bank instances.
proc load_flat {} {
    global top_spef bank_spef banks origins
    lassign [level_inputs snoop_filter] top_netlist top_spef top_origin
    lassign [level_inputs sf_bank] bank_netlist bank_spef bank_origin
    set origins [dict create snoop_filter $top_origin sf_bank $bank_origin]
    dict for {level origin} $origins { puts "flat: $level from its $origin" }
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design snoop_filter
    set banks [lsort [lmap cell [get_cells -filter "ref_name == sf_bank" *] { get_full_name $cell }]]
    if {[llength $banks] != 8} { error "flat: [llength $banks] instances of sf_bank, not 8" }
}

# The top's parasitics, then the bank's at each of its instances
proc read_flat_parasitics {} {
    global top_spef bank_spef banks
    read_spef $top_spef
    foreach bank $banks { read_spef -path $bank $bank_spef }
}

# Drivers with loads that lack parasitics, wholly or in part. The only drivers left unannotated in a final
# layout are outputs that drive nothing.
proc unannotated_drivers {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)} \
        $report -> count whole partial part]} {
        error "flat: unreadable parasitic annotation report"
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

# CLOCK LATENCY
# The clock pins of a clock's flops, without SRAMs and clock gates, whose names start with prefix
proc register_clock_pins {clock {prefix ""}} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_clock_gate] || [string match fakeram* [get_property $cell ref_name]]} continue
        if {![string match $prefix* [get_full_name $pin]]} continue
        lappend pins $pin
    }
    return $pins
}

# A pin's latency is the arrival of the clock's rising edge, midway between early and late, in the scene of
# commands.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late >= 1e9} {
        error "no clock arrival at [get_full_name $pin]: $early $late"
    }
    expr {($early + $late) / 2.0}
}

# {min mean max skew} of the latencies at the pins, in ps
proc latency_figures {pins} {
    if {![llength $pins]} { error "no clock pins to measure" }
    set values [lmap pin $pins { latency $pin }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

proc format_figures {figures} {
    format "min %.1f mean %.1f max %.1f skew %.1f" {*}$figures
}
