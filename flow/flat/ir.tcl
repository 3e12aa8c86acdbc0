source [file join [file dirname [info script]] design.tcl]

# INPUTS
# The top's final layout and parasitics, the bank's abstract and timing view, and the figures of the bank's own
# sign-off run on its current layout. A missing one stops the check and is named.
set final $::env(TOP_DIR)/final/snoop_filter
set bank_lef $::env(BANK_VIEWS)/sf_bank.lef
foreach file [list $final.def $final.spef $bank_lef $::env(BANK_VIEWS)/sf_bank_$corner.lib $::env(BANK_FIGURES)] {
    if {![file exists $file]} { error "ir: no $file" }
}
foreach file [list $final.def $final.spef $bank_lef] { watch_input $file }
set file [open $::env(BANK_FIGURES)]
set bank [dict create {*}[read $file]]
close $file

# SUPPLY
# The bank's own run is judged at the typical corner, so the top's drop is computed there too and both shares
# count against one supply. The bank's two drop figures give the supply it was judged at.
set supply 0.7
set bank_supply [expr {[dict get $bank ir_drop_mv] / [dict get $bank ir_drop_pct] / 10.0}]
if {abs($bank_supply - $supply) > 0.01 * $supply} {
    error "ir: the bank's drop was judged at [format %.3f $bank_supply] V, not at $supply V"
}

# LAYOUT
read_physical_views $bank_lef
read_liberty $::env(BANK_VIEWS)/sf_bank_$corner.lib
read_def $final.def

# M8 and M9 carry the mesh but have no resistance in the kit. They take M7's, 0.4 ohm a square.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance] }

# CURRENTS
# The top's own cells at the timer's default activity, since no workload has run on the top yet, and each bank
# at the power of its own sign-off run.
read_sdc $::env(SDC_FUNC)
read_spef $final.spef
set banks [lsort [lmap cell [get_cells -filter "ref_name == sf_bank" *] { get_full_name $cell }]]
if {[llength $banks] != 8} { error "ir: [llength $banks] instances of sf_bank, not 8" }
foreach name $banks { set_pdnsim_inst_power -inst $name -power [expr {[dict get $bank power_mw] * 1e-3}] }

# DROP
# Each rail is fed at the top's own block pins on M9, which stand for the chip grid above.
set out $::env(FLAT)/ir
set summary [open $out/ir.summary w]
puts $summary [format "bank power_mw %.2f each, own drop %.3f %%" [dict get $bank power_mw] [dict get $bank ir_drop_pct]]
set block [ord::get_db_block]
set misses {}
foreach net {VDD VSS} volts [list $supply 0.0] {
    set sources [open $out/$net.sources.csv w]
    set feeds 0
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}] \
                [expr {min([$box getDX], [$box getDY]) / 1000.0}] $volts]
            incr feeds
        }
    }
    close $sources
    if {!$feeds} { error "ir: $net has no block pins to feed it" }
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $out/$net.sources.csv -voltage_file $out/$net.voltage.csv

    # Each bank's row holds the worst voltage on its pins
    set drops {}
    set top_worst {0.0 none}
    set file [open $out/$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $volts) / $supply * 100.0}]
        if {$instance in $banks} {
            dict set drops $instance $drop
        } elseif {$drop > [lindex $top_worst 0]} {
            set top_worst [list $drop $instance]
        }
    }
    close $file
    puts $summary [format "%s top_worst_pct %.3f at %s (the top's own cells)" $net {*}$top_worst]
    if {[lindex $top_worst 0] > 1.4} {
        lappend misses [format "%s top's own cells %.3f %% over 1.4 at %s" $net {*}$top_worst]
    }

    foreach name $banks {
        if {![dict exists $drops $name]} { error "ir: no voltage on the $net pins of $name" }
        set top_share [dict get $drops $name]
        set combined [expr {$top_share + [dict get $bank ir_drop_pct]}]
        puts $summary [format "%s %s top_pct %.3f bank_pct %.3f combined_pct %.3f" $net $name $top_share \
            [dict get $bank ir_drop_pct] $combined]
        if {$top_share > 1.4} { lappend misses [format "%s %s top %.3f %% over 1.4" $net $name $top_share] }
        if {$combined > 2.0} { lappend misses [format "%s %s combined %.3f %% over 2" $net $name $combined] }
    }
}

# The bank's figure is that of its worse rail, and stands for both
if {[dict get $bank ir_drop_pct] > 0.6} { lappend misses "bank's own drop [dict get $bank ir_drop_pct] % over 0.6" }

# VERDICT
check_inputs_unchanged
puts $summary "verdict [expr {[llength $misses] ? "fail: [join $misses {; }]" : "pass"}]"
close $summary
puts [exec cat $out/ir.summary]
if {[llength $misses]} { exit 1 }
