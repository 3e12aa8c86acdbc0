set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLUSTER CONTENT
# One tie-low cell, the gates in the order they stand in the row, and the flops, half at each end
set spare_gates {
    inv   INVx1_ASAP7_75t_R   inv   INVx1_ASAP7_75t_R   inv   INVx2_ASAP7_75t_R   buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2  NOR2x1_ASAP7_75t_R  nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R  or2   OR2x2_ASAP7_75t_R   nand3 NAND3x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R ao22  AO22x1_ASAP7_75t_R  aoi22 AOI22x1_ASAP7_75t_R xor2  XOR2x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R  xnor2 XNOR2x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie  TIELOx1_ASAP7_75t_R

proc microns {value} { expr {$value / double($::dbu)} }

# SERVED REGISTERS
# Registers whose names match one of the patterns and none of the level's excluded_patterns
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} { return 1 }
    }
    return 0
}

proc served_registers {patterns} {
    global block excluded_patterns
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![matches_any $patterns $name] || [matches_any $excluded_patterns $name]} continue
        lassign [$inst getLocation] x y
        lappend registers [list $name [expr {$x + [[$inst getMaster] getWidth] / 2}] \
            [expr {$y + [[$inst getMaster] getHeight] / 2}]]
    }
    return $registers
}

# CLUSTER CENTRES
# A group's clusters start at even steps through its registers along their longer spread, then take ten rounds of
# moving to the mean of the registers nearest them, so that they stand where the group's logic is densest.
proc distance {x1 y1 x2 y2} { expr {abs($x1 - $x2) + abs($y1 - $y2)} }

proc nearest {x y centres} {
    set best -1
    set best_distance 0
    set index 0
    foreach centre $centres {
        set d [distance $x $y {*}$centre]
        if {$best < 0 || $d < $best_distance} { lassign [list $index $d] best best_distance }
        incr index
    }
    return [list $best $best_distance]
}

proc cluster_centres {registers count} {
    set xs [lmap register $registers { lindex $register 1 }]
    set ys [lmap register $registers { lindex $register 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $registers]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set register [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $register 1 2]
    }
    for {set round 0} {$round < 10} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach register $registers {
            lassign $register name x y
            set index [lindex [nearest $x $y $centres] 0]
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set centres [lmap sum $sums centre $centres {
            lassign $sum sx sy n
            expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
        }]
    }
    return $centres
}

# FREE ROW SPACE
# A row's space is taken by every fixed cell (taps, macros and spares placed so far), macros also for the
# level's macro_keepout around them (microns), and hard placement blockages.
proc taken_boxes {} {
    global block macro_keepout dbu
    set boxes {}
    set keepout [expr {round($macro_keepout * $dbu)}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The left edge, on the site grid, nearest to want_x at which width fits in the row beside the boxes
proc row_slot {row boxes want_x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans {}
    foreach taken $boxes {
        lassign $taken x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax] || $x2 <= [$box xMin] || $x1 >= [$box xMax]} continue
        lappend spans [list $x1 $x2]
    }
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $start} { lappend free [list $start $x1] }
        set start [expr {max($start, $x2)}]
    }
    if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
    set best ""
    foreach span $free {
        lassign $span low high
        set low [expr {[$box xMin] + int(ceil(($low - [$box xMin]) / double($site))) * $site}]
        set high [expr {[$box xMin] + int(floor(($high - [$box xMin]) / double($site))) * $site - $width}]
        if {$high < $low} continue
        set x [expr {[$box xMin] + round(($want_x - [$box xMin]) / double($site)) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        if {$best eq "" || abs($x - $want_x) < abs($best - $want_x)} { set best $x }
    }
    return $best
}

# PLACEMENT OF ONE CLUSTER
# All cells of a cluster stand in one row, flops at the ends and the tie cell in the middle, on the free slot
# nearest the centre. They are fixed and untouchable. The flops are untouchable too until the clock tree stage,
# which frees them for the tree builder and fixes them again once their clock net is built.
proc cluster_cells {index clocks} {
    global spare_gates spare_flop spare_tie
    set flops [lmap clock $clocks { list spare${index}_flop[incr flop_count] $spare_flop $clock }]
    set cells [lrange $flops 0 [expr {[llength $flops] / 2 - 1}]]
    set half [expr {[llength $spare_gates] / 4}]
    set count [dict create]
    set position 0
    foreach {kind master} $spare_gates {
        if {$position == $half} { lappend cells [list spare${index}_tie $spare_tie ""] }
        dict incr count $kind
        lappend cells [list spare${index}_${kind}_[dict get $count $kind] $master ""]
        incr position
    }
    lappend cells {*}[lrange $flops [expr {[llength $flops] / 2}] end]
    return $cells
}

# The free slot nearest a point for a run of cells of the given width: the row and its left edge
proc free_slot {want_x want_y width} {
    global block dbu
    set boxes [taken_boxes]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $want_y)}]
        if {$dy > 40 * $dbu} continue
        set x [row_slot $row $boxes [expr {$want_x - $width / 2.0}] $width]
        if {$x eq ""} continue
        set cost [expr {$dy + abs($x + $width / 2.0 - $want_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
    }
    if {$best eq ""} { error "spares: no free row space within 40 um of [microns $want_x] [microns $want_y] um" }
    return [lrange $best 1 2]
}

proc place_cluster {index centre clocks} {
    global block
    set db [ord::get_db]
    set cells [cluster_cells $index $clocks]
    set width 0
    foreach cell $cells { incr width [[$db findMaster [lindex $cell 1]] getWidth] }
    lassign [free_slot {*}$centre $width] row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set low [odb::dbNet_create $block spare${index}_low]
    $low setSigType SIGNAL
    set placed {}
    foreach cell $cells {
        lassign $cell name master clock
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[$mterm getName] eq "L"} { $iterm connect $low }
            } elseif {[$mterm getName] eq "CLK"} {
                $iterm connect [$block findNet $clock]
            } else {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        lappend placed $inst
    }
    $low setDoNotTouch 1
    return $placed
}

# CLUSTERS
# Group by group, each cluster on the free slot nearest its centre
set spare_insts {}
set served {}
set gate_points {}
set flop_points {}
set index 0
proc add_cluster {centre clocks label} {
    global index spare_insts gate_points flop_points
    set insts [place_cluster $index $centre $clocks]
    lappend spare_insts {*}$insts
    foreach inst $insts {
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[string match *_flop* [$inst getName]]} { lappend flop_points $point } else { lappend gate_points $point }
    }
    set box [[lindex $insts 0] getBBox]
    puts [format "spares: cluster %d of %s at %.2f %.2f um, %d cells, flops on %s" $index $label \
        [microns [$box xMin]] [microns [$box yMin]] [llength $insts] [join $clocks /]]
    incr index
}

# The level's served_groups give each group's name, register patterns, cluster count and flop clocks
foreach {group patterns count clocks} $served_groups {
    set registers [served_registers $patterns]
    if {[llength $registers] < $count} { error "spares: group $group has [llength $registers] registers for $count clusters" }
    foreach register $registers { lappend served [list {*}$register $group $clocks] }
    foreach centre [cluster_centres $registers $count] { add_cluster $centre $clocks $group }
}

# REACH
# The distance, along the routing directions, from a served register to the nearest spare gate and to the
# nearest spare flop. While the farthest register lies beyond the limit, a further cluster goes beside it, with
# its group's clocks, up to eight of them.
proc reach {register} {
    global gate_points flop_points
    lassign $register name x y
    list [lindex [nearest $x $y $gate_points] 1] [lindex [nearest $x $y $flop_points] 1]
}

# Further clusters while a served register is farther than the level's reach_limit (microns) from a spare
set group_clusters $index
while 1 {
    set farthest ""
    foreach register $served {
        set d [tcl::mathfunc::max {*}[reach $register]]
        if {$farthest eq "" || $d > [lindex $farthest 0]} { set farthest [list $d $register] }
    }
    lassign $farthest largest register
    if {[microns $largest] <= $reach_limit} break
    if {$index - $group_clusters >= 8} { error "spares: eight further clusters leave [lindex $register 0] beyond $reach_limit um" }
    add_cluster [lrange $register 1 2] [lindex $register 4] "reach ([lindex $register 3])"
}
foreach kind {gate flop} position {0 1} {
    set values [lmap register $served { lindex [reach $register] $position }]
    set largest [tcl::mathfunc::max {*}$values]
    puts [format "spares: reach to a %s largest %.1f um (%s), mean %.1f um" $kind [microns $largest] \
        [lindex $served [lsearch -exact -real $values $largest] 0] [microns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]]
}
puts [format "spares: %d clusters (%d for the groups, %d for reach), %d cells, %d served registers, limit %.1f um" \
    $index $group_clusters [expr {$index - $group_clusters}] [llength $spare_insts] [llength $served] $reach_limit]
global_connect

# PLANNED SPARES
# One line a cell: name, cell, x and y in database units, orientation. The spare check holds the final layout
# to this list.
proc write_planned {insts} {
    set list_file [open $::env(SPARE_LIST) w]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        puts $list_file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    close $list_file
}
