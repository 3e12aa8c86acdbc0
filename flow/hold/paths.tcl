source [file join [file dirname [info script]] .. snoop_filter libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(LAYOUT).odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    foreach scene [get_scenes] { read_spef -corner [$scene name] $::env(LAYOUT).spef }
}

# PATHS OF THE CHANGE
# Each as NAME, its start and end points; a path that the layout lacks prints as absent
set used [dict create]
if {[info exists ::env(USED_SPARES)]} {
    set file [open $::env(USED_SPARES)]
    while {[gets $file line] >= 0} { dict set used [join [lrange $line 1 end]] [lindex $line 0] }
    close $file
}
set flop [expr {[dict exists $used "hold flop"] ? [dict get $used "hold flop"] : ""}]
set result [get_cells -quiet {u_node0.result_data_q\[2\]*}]

set checks [list \
    rst_n_to_req3_ready [list -from [get_ports rst_n] -to [get_ports req3_ready]] \
    req2_flit_30_to_skid [list -from [get_ports {req2_flit[30]}] -to [get_pins -quiet {gen_port\[2\].u_ingress.skid_q\[30\]*/D}]]]
if {$flop ne ""} {
    foreach port {0 1 2 3} {
        lappend checks hold_to_req${port}_ready [list -from [get_pins $flop/CLK] -to [get_ports req${port}_ready]]
    }
    lappend checks hold_to_ingress [list -from [get_pins $flop/CLK] -to [all_registers -data_pins]]
    lappend checks hold_to_read_data [list -from [get_pins $flop/CLK] -to [get_pins -of_objects $result -filter "direction == input" -quiet]]
    lappend checks write_to_hold [list -to [get_pins $flop/D]]
    lappend checks chain_into_hold [list -to [get_pins $flop/SI]]
    set chain_pins [get_pins -of_objects [get_nets -of_objects [get_pins $flop/QN]] -filter "name == SI"]
    lappend checks chain_out_of_hold [list -from [get_pins $flop/CLK] -to $chain_pins]
}

set out [open $::env(REPORT) w]
foreach {name arguments} $checks {
    foreach mode {func shift} {
        foreach {corner side} {SS max FF min} {
            set ends [find_timing_paths {*}$arguments -path_delay $side -scenes ${mode}_$corner -group_path_count 1]
            set slack [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "absent"}]
            puts $out "$name ${mode}_$corner [expr {$side eq "max" ? "setup" : "hold"}] $slack"
        }
    }
}
close $out
puts [exec cat $::env(REPORT)]
