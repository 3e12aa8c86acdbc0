source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]

read_db $::env(OUT_DIR)/routed.odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}
set_routing_layers -signal M2-M5 -clock M4-M5

# TARGETS
# Slack in ps on sign-off's parasitics. Hold inside the bank reads 4 to 6 ps worse in flat timing of the top
# than here, so the bank keeps 6 ps of it.
set setup_target 0
set hold_target 6
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }

# TIMING OF THE ROUTED BANK
set eco $::env(OUT_DIR)/eco
file mkdir $eco
signoff_parasitics $eco/routed
set before [eco_figures before]
set layout [eco_layout]

# REPAIR
# Fillers come out for the repair and go back with the router's checks. A second round takes the ends that the
# first left under the targets.
remove_fillers
set figures $before
for {set round 1} {$round <= 2 && [eco_repair $figures $setup_target $hold_target M5]} {incr round} {
    signoff_parasitics $eco/round$round
    set figures [eco_figures "round $round"]
}
eco_finish $eco/antenna.rpt
eco_changes $layout [eco_layout] $eco/changes.txt

# TIMING AFTER
signoff_parasitics $eco/eco
set after [eco_figures after]
stage_reports $eco/eco
set missed [eco_verdict $after $setup_target $hold_target]
if {[llength $missed]} {
    write_db $eco/missed.odb
    error "eco: [join $missed {, }] still miss on sign-off's parasitics, see $eco/eco.paths and .hold"
}

# RESULTS
write_db $::env(OUT_DIR)/eco.odb
write_def $::env(OUT_DIR)/eco.def
