source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] .. .. tools trunk_routing.tcl]

read_db $::env(RESULTS)/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}

# The delay cells are freed for hold repair, which pads about 4,500 scan and port paths by 10 to 20 ps at FF.
unset_dont_use {HB*xp67_ASAP7*}

# LAYERS
# Signals route on M2 to M7 (M1 only to reach pins), the upper nets of the trees on M4 to M7. The banks use
# M1 to M5 inside, so over them M6 and M7 are the top's, and M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# CLOCK TRUNK
# The clock stage gives the trunk's nets the rule clock_trunk. They keep to M6 and M7 and route first.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets [$net getName] }
}
if {![llength $trunk_nets]} { error "route: no net carries the rule clock_trunk" }
keep_on_layers $trunk_nets M6-M7

# GLOBAL ROUTE
# The router stops once every gcell edge is within its physical tracks, and reports the edges that still exceed
# the capacity left after the adjustment above. An edge short of physical tracks in the routes after repair,
# which the detailed router takes, stops the stage; the edges over the adjusted capacity are reported.
set reports $::env(REPORTS)
proc routed_globally {report args} {
    file delete $report
    with_output_to_variable messages { global_route {*}$args -allow_congestion -congestion_report_file $report }
    puts -nonewline $messages
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all {violation type:} [read $file]]
        close $file
    }
    set within_tracks [expr {$edges == 0 || [regexp {GRT-9010\][^\n]*all have free tracks} $messages]}]
    puts "route: $edges gcell edges over the adjusted capacity, [expr {$within_tracks ? {none} : {some}}] short of tracks"
    return $within_tracks
}
routed_globally $reports/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
with_port_free scan_en {func 0 shift 1} { repair_design -slew_margin 10 }
repair_timing -setup -setup_margin 10
repair_hold_off_port_paths 5 -hold_margin 12 -hold_missed_only
detailed_placement
check_placement
if {![routed_globally $reports/congestion_repaired.rpt -end_incremental]} {
    error "route: global routes short of tracks, see $reports/congestion_repaired.rpt"
}

estimate_parasitics -global_routing
stage_reports $reports/global_route
write_db $::env(RESULTS)/global_route.odb

# DETAILED ROUTE
detailed_route {*}[first_nets_options $trunk_nets] -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1

# RESULTS
# Written before the extraction for the reports, which drops the router's patches.
write_db $::env(RESULTS)/routed.odb
write_def $::env(RESULTS)/routed.def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $reports/routed
