# STAGE REPORTS
# PREFIX.summary holds one line a figure: slack at every scene, cells and area. PREFIX.paths and .hold hold the
# worst paths of the slow and the fast corner, .electrical the limits, .clock the trees' latency and skew, with
# the insertion delay inside a hardened block.
proc stage_reports {prefix} {
    set summary [open $prefix.summary w]
    foreach scene [lmap scene [get_scenes] { $scene name }] {
        puts $summary [format "%s setup_wns_ps %.1f" $scene [expr {min(0.0, [worst_slack -max -scene $scene])}]]
        puts $summary [format "%s setup_worst_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $summary [format "%s setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
        puts $summary [format "%s hold_worst_ps %.1f" $scene [worst_slack -min -scene $scene]]
        puts $summary [format "%s hold_tns_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
    }
    set cells 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $summary "standard_cells $cells"
    puts $summary [format "standard_cell_area_um2 %.1f" $area]
    dict for {vt count} [threshold_counts] { puts $summary "cells_$vt $count" }
    close $summary

    set scenes [lmap scene [get_scenes] { $scene name }]
    set slow [lsearch -all -inline $scenes *_SS]
    set fast [lsearch -all -inline $scenes *_FF]
    report_checks -path_delay max -scenes $slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $prefix.paths
    report_checks -path_delay max -scenes $slow -group_path_count 200 -format end -digits 1 >> $prefix.paths
    report_checks -path_delay min -scenes $fast -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix.hold
    report_checks -path_delay min -scenes [concat $fast $slow] -group_path_count 100 -format end -digits 1 >> $prefix.hold
    with_port_free scan_en {func 0 shift 1} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.electrical
    }
    set clock [open $prefix.clock w]
    close $clock
    foreach scene [concat $slow $fast] {
        report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $prefix.clock
        report_clock_skew -scenes $scene -include_internal_latency -digits 1 >> $prefix.clock
    }
    puts [exec cat $prefix.summary]
}
