# INPUTS
foreach name {FINAL CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hub_slews: $name is not set" }
}
set final $::env(FINAL)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { error "hub_slews: CORNER is $corner: SS, TT or FF" }
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(SF_GRADE)]} { set ::env(SF_GRADE) 900 }
set flow_dir [file normalize [file join [file dirname [info script]] ..]]

# The final folder's own constraints name the slow library in their driving cells, so the checkout's constraint
# text is read at every corner.
set constraints [file join $flow_dir .. constraints sf_bank.func.sdc]
foreach file [list $final/sf_bank.odb $final/sf_bank.v $final/sf_bank.spef $flow_dir/sf_bank/libraries.tcl $constraints] {
    if {![file exists $file]} { error "hub_slews: no $file" }
}

# The SRAMs are those of the netlist, so that both products load their own views
set netlist [open $final/sf_bank.v]
set srams [lsort -unique [regexp -all -inline {\mfakeram\w+} [read $netlist]]]
close $netlist
if {![llength $srams]} { error "hub_slews: no SRAM in $final/sf_bank.v" }

# LIBRARIES AND DESIGN
set ::env(SRAM_MACROS) $srams
set ::env(CORNER) $corner
unset -nocomplain ::env(CORNERS)
source $flow_dir/sf_bank/libraries.tcl
source $flow_dir/checks.tcl
read_db $final/sf_bank.odb
read_spef $final/sf_bank.spef
set ::clock_tree_built 1
read_checked_sdc $constraints
set_propagated_clock [all_clocks]

# HUBS
# The clock stage names its root clkbuf_root and the east part's trunk clkbuf_east_trunk. The hubs are the
# buffers that those two drive, other than the trunk.
set block [ord::get_db_block]
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "hub_slews: [$inst getName] drives no net"
}

set feeds {}
foreach name {clkbuf_root clkbuf_east_trunk} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "hub_slews: no $name in $final" }
    lappend feeds $inst
}
set hubs {}
foreach feed $feeds {
    foreach iterm [[output_net $feed] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst getName] eq "clkbuf_east_trunk"} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        dict set hubs [$inst getName] [list $inst [$feed getName]]
    }
}
if {![dict size $hubs]} { error "hub_slews: no hub under clkbuf_root or clkbuf_east_trunk" }

# LOAD AND SLEW
# A net's pin and wire capacitance as the timer's net report gives them, in fF
proc net_load {name} {
    with_output_to_variable report { report_net -digits 3 $name }
    set load {}
    foreach kind {Pin Wire} {
        if {![regexp "$kind capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $report -> low high]} {
            error "hub_slews: unreadable net report of $name"
        }
        lappend load [expr {$high eq "" ? $low : $high}]
    }
    return $load
}

proc pin_slew {name} {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew] || $slew <= 0 || $slew >= 1e6} { error "hub_slews: no slew at $name" }
    return $slew
}

puts [format "%-22s %-22s %-18s %5s %8s %8s %8s %8s %11s" hub cell fed_by loads pin_fF wire_fF in_ps out_ps at_loads_ps]
foreach name [lsort [dict keys $hubs]] {
    lassign [dict get $hubs $name] inst feed
    set net [output_net $inst]
    lassign [net_load [$net getName]] pin wire
    set at_loads 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set at_loads [expr {max($at_loads, [pin_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
    }
    puts [format "%-22s %-22s %-18s %5d %8.2f %8.2f %8.1f %8.1f %11.1f" $name [[$inst getMaster] getName] $feed $loads \
        $pin $wire [pin_slew $name/A] [pin_slew $name/Y] $at_loads]
}
puts "hub_slews: [dict size $hubs] hubs of $final at $corner"
