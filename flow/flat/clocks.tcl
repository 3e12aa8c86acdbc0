source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

# DESIGN
# The bank alone, the top alone with the bank's timing view, or both flat, each with its functional constraints
# and its own parasitics. The constraints come first: no port budget is timed here.
set level $::env(LEVEL)
switch $level {
    sf_bank {
        lassign [level_inputs sf_bank] netlist spef origin
        set origins [dict create sf_bank $origin]
        read_verilog $netlist
        link_design sf_bank
        set constraints $::env(BANK_SDC)
    }
    snoop_filter {
        read_liberty $::env(BANK_VIEWS)/sf_bank_$corner.lib
        lassign [level_inputs snoop_filter] netlist spef origin
        set origins [dict create snoop_filter $origin]
        read_verilog $netlist
        link_design snoop_filter
        set constraints $::env(SDC_FUNC)
    }
    flat {
        load_flat
        set constraints $::env(SDC_FUNC)
    }
    default { error "clocks: no level $level" }
}
set ::clock_tree_built 1
read_checked_sdc $constraints
set_propagated_clock [all_clocks]
if {$level eq "flat"} { read_flat_parasitics } else { read_spef $spef }

# LATENCY AND SKEW
set summary [open $::env(FLAT)/clocks/${level}_$corner.txt w]

# A figure against its target, in ps
set misses {}
proc judge {name value target} {
    puts $::summary [format "%s %s target %s %.1f of %.1f ps" $::level $::corner $name $value $target]
    if {$value > $target} { lappend ::misses [format "%s %.1f ps over %.1f" $name $value $target] }
}
dict for {name origin} $origins { puts $summary "$level $corner source $name $origin" }
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {

    # A register on the net of the clock's source has no tree above it
    foreach source [get_property [get_clocks $clock] sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
            if {[get_property $pin is_register_clock]} {
                error "clocks: $clock has no tree, [get_full_name $pin] is on its source net"
            }
        }
    }

    set pins [register_clock_pins $clock]
    set top_pins [lmap pin $pins { if {[string match u_bank* [get_full_name $pin]]} continue; set pin }]
    set label [expr {$level eq "flat" ? "top_registers" : "registers"}]
    set figures [latency_figures $top_pins]
    puts $summary "$level $corner $clock $label [llength $top_pins] [format_figures $figures]"
    if {$level eq "sf_bank" && $clock eq "clk"} { judge "register skew" [lindex $figures 3] 25 }

    # The top's registers by group: the spine's beside the bank pairs, and the foot's
    if {$level ne "sf_bank" && $clock eq "clk"} {
        set spine [lmap pin $top_pins { if {![regexp $::env(SPINE_REGISTERS) [get_full_name $pin]]} continue; set pin }]
        set foot [lmap pin $top_pins { if {[regexp $::env(SPINE_REGISTERS) [get_full_name $pin]]} continue; set pin }]
        set spine_figures [latency_figures $spine]
        set foot_figures [latency_figures $foot]
        puts $summary "$level $corner $clock spine_registers [llength $spine] [format_figures $spine_figures]"
        puts $summary "$level $corner $clock foot_registers [llength $foot] [format_figures $foot_figures]"
    }
    if {$level eq "flat"} {
        set all_figures [latency_figures $pins]
        puts $summary "$level $corner $clock all_registers [llength $pins] [format_figures $all_figures]"
    }
    if {$level eq "flat" && $clock eq "clk"} {
        set bank_pins [lmap pin $pins { if {![string match u_bank* [get_full_name $pin]]} continue; set pin }]
        set bank_mean [lindex [latency_figures $bank_pins] 1]
        judge "spine's mean less the banks'" [expr {abs([lindex $spine_figures 1] - $bank_mean)}] 15
        judge "foot's mean less the banks'" [expr {abs([lindex $foot_figures 1] - $bank_mean)}] 15
        if {$corner eq "SS"} { judge "mean insertion" [lindex $all_figures 1] 410 }
    }

    # The timer's own skew between registers joined by a path, with uncertainty and CRPR. A bank's view at the
    # top counts its insertion delay from its clock pin.
    foreach check {setup hold} {
        with_output_to_variable report { report_clock_skew -$check -clock $clock -include_internal_latency -digits 1 }
        if {![regexp "(-?\[0-9.\]+) $check skew" $report -> skew]} {
            error "clocks: unreadable $check skew report of $clock"
        }
        puts $summary "$level $corner $clock ${check}_skew_ps $skew"
    }
}

# TRUNK
# At the top, the largest slew at the inputs of the clock stage's own cells
if {$level eq "snoop_filter"} {
    set inputs [get_pins -quiet -of_objects [get_cells -quiet clk_*] -filter "direction == input"]
    if {![llength $inputs]} { error "clocks: no cell of the clock stage" }
    set worst [tcl::mathfunc::max {*}[lmap pin $inputs { get_property $pin slew_max }]]
    puts $summary [format "%s %s clk trunk_cells %d input_slew_max_ps %.1f" $level $corner [llength $inputs] $worst]
    if {$corner eq "SS"} { judge "trunk input slew" $worst 60 }
}

# BANKS
# At the top, the arrival at each bank's clock pin. Flat, the registers inside each bank.
set bank_arrivals {}
foreach bank [lsort [lmap cell [get_cells -filter "ref_name == sf_bank" *] { get_full_name $cell }]] {
    if {$level eq "snoop_filter"} {
        lappend bank_arrivals [latency [get_pins $bank/clk]]
        puts $summary [format "%s %s clk %s/clk arrival %.1f" $level $corner $bank [lindex $bank_arrivals end]]
    } else {
        set pins [register_clock_pins clk $bank/]
        puts $summary "$level $corner clk $bank registers [llength $pins] [format_figures [latency_figures $pins]]"
    }
}

if {$level eq "snoop_filter" && $corner eq "SS"} {
    if {[llength $bank_arrivals] != 8} { error "clocks: [llength $bank_arrivals] bank clock pins, not 8" }
    judge "bank pins' spread" [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}] 2
}

# VERDICT
# Figures from anything but the final layouts are reported, and fail, as does a figure over its target in the
# plan (Clock distribution).
check_inputs_unchanged
set estimated [dict keys [dict filter $origins script {name origin} { expr {![string match "final layout,*" $origin]} }]]
if {[llength $estimated]} { lappend misses "not final: $estimated" }
puts $summary "verdict [expr {[llength $misses] ? "fail: [join $misses {; }]" : "pass"}]"
close $summary
puts [exec cat $::env(FLAT)/clocks/${level}_$corner.txt]
