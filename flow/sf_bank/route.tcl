source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]

read_db $::env(OUT_DIR)/cts.odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}

# LAYERS
# Signals route on M1 to M5 (M1 only to reach pins), the tree's upper nets on M4 and M5. M6 and above belong
# to the top.
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL ROUTE
# Overflow stops the stage, so no congested route reaches the detailed router.
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
with_port_free scan_en {func 0 shift 1} { repair_design -slew_margin 10 }
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $::env(OUT_DIR)/global_route
write_db $::env(OUT_DIR)/global_route.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1

# RESULTS
# Written before the extraction for the reports, which drops the router's patches.
write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $::env(OUT_DIR)/routed
