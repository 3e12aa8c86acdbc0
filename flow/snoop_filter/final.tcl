source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. sf_bank checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(RESULTS)/routed.odb
set ::clock_tree_built 1
read_scenes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# SUPPLIES
# Every cell, fillers and the trees' buffers too, must have its supply pins on the grid's nets.
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $pin} { error "final: [$inst getName]/$pin is not on $pin" }
    }
}

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
set final $::env(RESULTS)/final
file mkdir $final
write_db $final/snoop_filter.odb
write_def $final/snoop_filter.def
write_verilog $final/snoop_filter.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, so every scene reads the same parasitics, each by its own name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/snoop_filter.spef
foreach scene [get_scenes] { read_spef -corner [$scene name] $final/snoop_filter.spef }
stage_reports $final/snoop_filter
