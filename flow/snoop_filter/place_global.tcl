source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(RESULTS)/pdn.odb
read_checked_sdc $::env(SDC_FUNC)

# WIRES
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# CELLS
# Fractional-size cells are weak drivers, and flops and clock gates come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# SPINE REGION
# Timing-driven placement pulls the foot's per-bank registers up the spine towards their banks and crowds it.
# The ring nodes of the bank pairs, with the logic that feeds nothing else, are given the spine as a region. A
# region is closed to other cells, so all the rest goes to the foot band. The region is taken away after the
# placement that follows stitching, so that repair and legalization place freely.
set block [ord::get_db_block]
set die [$block getDieArea]
set banks [lmap cell [get_cells -filter "ref_name == sf_bank" *] { $block findInst [get_full_name $cell] }]
set foot_top [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set spine_left [tcl::mathfunc::max {*}[lmap bank $banks { expr {[[$bank getBBox] xMin] == [$die xMin] ? [[$bank getBBox] xMax] : [$die xMin]} }]]
set spine_right [tcl::mathfunc::min {*}[lmap bank $banks { expr {[[$bank getBBox] xMin] > [$die xMin] ? [[$bank getBBox] xMin] : [$die xMax]} }]]

set spine_cells {}
set movable {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lappend movable $inst
    if {[[$inst getMaster] isSequential] && [regexp $::env(SPINE_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
        dict set spine_cells $inst 1
    }
}
set registers [dict size $spine_cells]
if {!$registers} { error "no register matches $::env(SPINE_REGISTERS)" }

proc feeds_only {inst cells} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {![dict exists $cells [$load getInst]]} { return 0 }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set grown 1
while {$grown} {
    set grown 0
    foreach inst $movable {
        if {[dict exists $spine_cells $inst] || [[$inst getMaster] isSequential]} continue
        if {[feeds_only $inst $spine_cells]} {
            dict set spine_cells $inst 1
            set grown 1
        }
    }
}

set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region $spine_left $foot_top $spine_right [$die yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region spine]
dict for {inst member} $spine_cells { $group addInst $inst }
puts "spine region: $registers registers, [dict size $spine_cells] cells; foot band: [expr {[llength $movable] - [dict size $spine_cells]}] cells"

# GLOBAL PLACEMENT
# Sizing and buffering during timing-driven placement are not kept: their buffers belong to no region and would
# be pushed into the foot band. Repair after placement redoes them. A density of 0.45 spreads the foot's cells
# over more of the band, away from the spine's foot where all the buses come down.
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

# Global placement still lets a few per cent of the foot's cells into the spine. Legalization keeps to the
# region and puts them back in the foot band.
detailed_placement
set foot_cells_in_spine 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= $spine_left && $x < $spine_right && $y >= $foot_top} { incr foot_cells_in_spine }
}
if {$foot_cells_in_spine} { error "$foot_cells_in_spine cells of the foot lie in the spine region" }

# CHECKPOINT
write_db $::env(RESULTS)/global.odb
write_def $::env(RESULTS)/global.def
