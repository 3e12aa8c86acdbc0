source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]
source [file join [file dirname [info script]] repair.tcl]

# PASSES
# Two passes on sign-off's parasitics. The first (ECO_PASS budgets) times the banks by their budgets and the
# ports from the whole block's flops, as the clock tree and routing stages do, and the second (signoff) the
# constraints and bank views that sign-off reads.
set pass $::env(ECO_PASS)
set input [dict get {budgets routed signoff eco_budgets} $pass]
set output [dict get {budgets eco_budgets signoff eco} $pass]

read_db $::env(RESULTS)/$input.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# TARGETS
# Slack in ps on sign-off's parasitics. On register paths the reading agrees with sign-off's to within 2 ps,
# which are kept for that. The budget pass keeps 7 ps: its reference pin is the one nearest the whole-block mean,
# and flat timing, whose reference is a flop in a bank, read input hold about 3 ps below it.
set setup_target 0
set hold_target [dict get {budgets 7 signoff 2} $pass]
if {[info exists ::env(ECO_SETUP_TARGET)]} { set setup_target $::env(ECO_SETUP_TARGET) }
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }

# TIMING OF THE ROUTED TOP
set eco $::env(REPORTS)/$output
file mkdir $eco
signoff_parasitics $eco/routed
set before [eco_figures before]
set layout [eco_layout]
set figures $before

# PORT STRIP ROWS
# Legalization packs the port buffers, their slew buffers and the hold cells at the ports into the rows nearest
# the pins, where one VSS rail would carry the current of every output driver of the span through the few via
# stacks on it. In the first pass the movable cells in the soft blockage under the south ports are dealt over its
# eight rows in order of x, and their nets are routed again. The cells of the clock trunk stay where they are.
if {$pass eq "budgets"} {
    remove_fillers
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strip ""
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [[$blockage getBBox] yMin] == [$die yMin]} { set strip [$blockage getBBox] }
    }
    if {$strip eq ""} { error "eco: no soft blockage along the south edge" }
    set row_orients {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        if {$y >= [$strip yMin] && $y < [$strip yMax]} { dict set row_orients $y [$row getOrient] }
    }
    set row_ys [lsort -integer [dict keys $row_orients]]
    set strip_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$y < [$strip yMin] || $y >= [$strip yMax] || $x < [$strip xMin] || $x >= [$strip xMax]} continue
        lappend strip_cells [list $x [$inst getName] $inst]
    }

    follow_edits
    set dealt 0
    foreach entry [lsort -integer -index 0 [lsort -index 1 $strip_cells]] {
        lassign $entry x name inst
        set y [lindex $row_ys [expr {$dealt % [llength $row_ys]}]]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        incr dealt
    }
    set result [follow_edits -detailed -route_args {-bottom_routing_layer M2 -top_routing_layer M7}]
    global_route -end_incremental
    puts "eco: $dealt cells of the port strip dealt over its [llength $row_ys] rows, [join $result { }]"
    signoff_parasitics $eco/strip
    set figures [eco_figures "port strip"]
}

# REPAIR
# Fillers come out for the repair and go back with the router's checks. As in routing, the first round leaves
# the port-to-port paths alone, and a second round takes what the first left under the targets, those paths
# included.
remove_fillers
for {set round 1} {$round <= 2 && [eco_repair $figures $setup_target $hold_target M7 \
        [expr {$round == 1 ? "keep_port_paths" : ""}]]} {incr round} {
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
write_db $::env(RESULTS)/$output.odb
write_def $::env(RESULTS)/$output.def
