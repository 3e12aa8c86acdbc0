source [file join [file dirname [info script]] $::env(LEVEL) libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner per session, so that no other corner's delays leak into this view. The parasitics are the
# routed layout's, and the clocks are propagated through the tree, whose latency the parent balances against.
set level $::env(LEVEL)
read_db $::env(FINAL)/$level.odb
read_spef $::env(FINAL)/$level.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set views $::env(VIEWS)
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
report_clock_latency -digits 1

# SUPPLY PINS
# Only the straps on SUPPLY_PIN_LAYER stay supply pins. The grid generator also makes pins of the rail ends at the
# edges, which no wire of the parent reaches, and the parent's drop analysis drew each block's current through them
# (a false drop of 9 to 11%). Their metal stays in the obstructions, and the layout itself is not written again.
proc box_inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    expr {$inner ne $outer && $x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

# A strap is written as pieces of at most 10 um, because the sign-off's drop analysis takes the current of a pin
# shape in at few points of it, while the block draws it all along its straps. On the same top, whole straps read
# 2.0% there and pieces 1.0%.
set piece [expr {round(10.0 * [[ord::get_db_block] getDefUnits])}]
proc pieces {box piece} {
    lassign $box x0 y0 x1 y1
    set result {}
    if {$y1 - $y0 >= $x1 - $x0} {
        for {set y $y0} {$y < $y1} {incr y $piece} { lappend result [list $x0 $y $x1 [expr {min($y + $piece, $y1)}]] }
    } else {
        for {set x $x0} {$x < $x1} {incr x $piece} { lappend result [list $x $y0 [expr {min($x + $piece, $x1)}] $y1] }
    }
    return $result
}

set pin_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} { lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    set straps {}
    foreach box $shapes {
        set inside 0
        foreach other $shapes { if {[box_inside $box $other]} { set inside 1 } }
        if {!$inside} { lappend straps $box }
    }
    if {![llength $straps]} { error "views: [$bterm getName] has no pin on $::env(SUPPLY_PIN_LAYER)" }

    set removed 0
    set written 0
    foreach pin [$bterm getBPins] {
        set boxes [lmap box [$pin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set kept {}
        foreach box [$pin getBoxes] corners $boxes {
            if {[$box getTechLayer] eq $pin_layer && $corners in $straps} { lappend kept {*}[pieces $corners $piece] } else { incr removed }
        }
        incr written [llength $kept]
        if {$kept eq $boxes} continue
        odb::dbBPin_destroy $pin
        if {![llength $kept]} continue
        set pin [odb::dbBPin_create $bterm]
        foreach corners $kept { odb::dbBox_create $pin $pin_layer {*}$corners }
        $pin setPlacementStatus FIRM
    }
    puts "views: [$bterm getName] keeps [llength $straps] pin shapes on $::env(SUPPLY_PIN_LAYER) as $written pieces, $removed removed"
}

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
