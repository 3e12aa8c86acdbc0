source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] .. .. tools trunk_routing.tcl]

read_db $::env(RESULTS)/placed.odb
read_scenes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# SPARE FLOPS OFF THE TREE
# The spare flops stay untouchable, which the tree builder does not allow on its sinks, and their clock pins
# would join the register groups below. They are taken off their clock nets here and joined to the nearest leaf
# of their clock once the trees stand.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare*_flop* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    lappend spare_clocks [list $pin [[$pin getNet] getName]]
    $inst setDoNotTouch 0
    $pin disconnect
    $inst setDoNotTouch 1
}

# FLOORPLAN
# The trunk climbs the spine's centre line, midway between the clock pins of the two bank columns, and each
# row of bank pairs is tapped at the height of its pins.
set clk_net [$block findNet clk]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set bank_pins {}
set pin_xs {}
foreach iterm [$clk_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend bank_pins $y $iterm
    lappend pin_xs $x
}
set rows [lsort -integer [dict keys $bank_pins]]
if {[llength $rows] != 4 || [llength $pin_xs] != 8} { error "clock: expected four rows of two bank clock pins" }
dict for {y pins} $bank_pins {
    if {[llength $pins] != 2} { error "clock: row at [microns $y] um has [llength $pins] bank clock pins" }
}
set spine_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set foot_top [tcl::mathfunc::min {*}[lmap iterm [concat {*}[dict values $bank_pins]] {
    [[$iterm getInst] getBBox] yMin }]]
lassign $rows row0 row1 row2 row3
set centre_y [expr {($row1 + $row2) / 2}]
set lower_y [expr {($row0 + $row1) / 2}]
set upper_y [expr {($row2 + $row3) / 2}]
puts [format "clock: port at %.2f um, spine centre %.2f um, rows at %s um, foot below %.2f um" [microns $port_x] \
    [microns $spine_x] [lmap y $rows { format %.2f [microns $y] }] [microns $foot_top]]

set trunk_cells {}
proc clock_buffer {name master x y} {
    lappend ::trunk_cells $name
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A net is named after its driver, with clknet_ for clk_, since a netlist cannot give a net and a cell one name.
# The trunk's nets are collected for the routing rule.
set trunk_nets {}
proc clock_net {driver {trunk 1}} {
    set net [odb::dbNet_create $::block [regsub {^clk_} [$driver getName] clknet_]]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    if {$trunk} { lappend ::trunk_nets [$net getName] }
    return $net
}

proc feed {inst net} { [$inst findITerm A] connect $net }

# TRUNK
# The root sits at the clock port, one repeater halfway along the wire to the centre node between rows 1 and 2,
# and the centre drives the foot's return and an H whose two halves each serve two rows. Every bank pin lies
# about 405 um of wire from the root. The trunk's few cells are SLVT, because every picosecond of the trunk is
# insertion of every register.
set trunk_cell BUFx16f_ASAP7_75t_SL
# The root stands four rows above the port, clear of the port buffers that fill the lowest three rows there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {$port_y + 4 * $row_height}]
# COLUMNS
# The vertical runs between rows 1 and 2 would otherwise share the spine's centre line: the feed from the port to
# the centre, the centre's branch down to the lower half, and the foot's return. Each has a column of its own, two
# microns apart, so that the lower half sees the same neighbours as the upper one: the H's halves east of the
# line, the feed and the centre west of it, and the foot's return west of the feed. Each column holds both ends
# of its nets, so every run is straight, and the centre's wire runs east to the H's column and west to the
# return, so that neither half's branch passes the return's. The taps stay on the line, at equal wire from both
# banks of their pair.
set column_gap [expr {2 * $dbu}]
set feed_x [expr {$spine_x - $column_gap}]
set half_x [expr {$spine_x + $column_gap}]
set return_x [expr {$spine_x - 2 * $column_gap}]
set root [clock_buffer clk_root $trunk_cell $port_x $root_y]
set root_net [clock_net $root]
# Halfway: the root's wire runs across to the feed's column and up to the repeater, the repeater's wire on to the
# centre
set middle_y [expr {($centre_y + $root_y - abs($port_x - $feed_x)) / 2}]
set middle [clock_buffer clk_trunk_middle $trunk_cell $feed_x $middle_y]
feed $middle $root_net
set middle_net [clock_net $middle]
set centre [clock_buffer clk_trunk_centre $trunk_cell $feed_x $centre_y]
feed $centre $middle_net
set centre_net [clock_net $centre]
set half_nets {}
foreach {name y} [list lower $lower_y upper $upper_y] {
    set half [clock_buffer clk_trunk_$name $trunk_cell $half_x $y]
    feed $half $centre_net
    lappend half_nets [clock_net $half]
}
puts [format "clock: feed column %.2f um, middle repeater at %.2f um, halves' column %.2f um, foot return's %.2f um" \
    [microns $feed_x] [microns $middle_y] [microns $half_x] [microns $return_x]]

# BANK TAPS
# One tap in the spine's centre for each row drives the clock pins of both banks of the pair, each at the end
# of an equal wire. Below the centre the spine carries the upper rows' buses and its own nets down to the foot:
# in the routed top about 140 M6 wires cross the lower half's wire, against about 20 over the upper half's, and
# they add about 3.7 fF to the lower half's net (16.9 fF against 13.2 fF), which put the lower banks' pins 3.4 ps
# after the upper ones. The upper rows' taps are therefore BUFx16f, whose larger inputs load the upper half's net
# as the wiring loads the lower one's; on the routed top this brought the eight pins within 1.3 ps.
set tap_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tap_nets {}
foreach y $rows {
    set row [lsearch $rows $y]
    set tap [clock_buffer clk_tap_row$row [lindex $tap_cells $row] $spine_x $y]
    feed $tap [lindex $half_nets [expr {$row / 2}]]
    set net [clock_net $tap]
    lappend tap_nets $net
    foreach iterm [dict get $bank_pins $y] {
        $iterm disconnect
        $iterm connect $net
    }
}

# REGISTER GROUPS
# The foot's registers hang on the centre node through two return repeaters, the first beside the centre so
# that both halves of the H see the same load, and share the trunk with every bank up to the centre. Its group
# root stands at the centroid of its registers. The registers in the spine hang on the tap of the nearest row
# and share its path with the pair. Their group roots, and the delay buffers ahead of them, stand beside the
# tap, so that every tap drives the same load.
proc group_of {x y} {
    global foot_top rows
    if {$y < $foot_top} { return foot }
    set nearest 0
    foreach row {1 2 3} {
        if {abs($y - [lindex $rows $row]) < abs($y - [lindex $rows $nearest])} { set nearest $row }
    }
    return spine$nearest
}

set sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [group_of $x $y] $iterm
}
set return [clock_buffer clk_foot_return $trunk_cell $return_x $centre_y]
feed $return $centre_net
set return_net [clock_net $return]
set return [clock_buffer clk_foot_return_lower $trunk_cell $return_x $lower_y]
feed $return $return_net
set return_net [clock_net $return]
set groups {foot spine0 spine1 spine2 spine3}
set group_feed [dict create foot $return_net]
foreach row {0 1 2 3} { dict set group_feed spine$row [lindex $tap_nets $row] }
foreach group $groups {
    set points [lmap iterm [dict get $sinks $group] { lrange [$iterm getAvgXY] 1 2 }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    if {$group ne "foot"} { lassign [list $spine_x [lindex $rows [string index $group end]]] x y }
    set group_root [clock_buffer clk_${group}_root BUFx16f_ASAP7_75t_L [expr {round($x)}] [expr {round($y)}]]
    feed $group_root [dict get $group_feed $group]
    set net [clock_net $group_root 0]
    foreach iterm [dict get $sinks $group] {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock: group %s holds %d clock pins, root at %.1f %.1f um" $group \
        [llength [dict get $sinks $group]] [microns $x] [microns $y]]
}
[$root findITerm A] connect $clk_net
set left [lmap iterm [$clk_net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
if {[llength $left] != 1} { error "clock: sinks left on the port's net: [lrange $left 0 5]" }
detailed_placement

# ALIGNED COLUMNS
# Legalisation can move the two halves, or the four taps, to different sites, which puts one half's wires a few
# tracks from the other's. Each set is moved to one x, the first of their legal x's whose sites hold no fixed
# cell in any of their rows, and fixed there before the other cells are legalised again.
proc fixed_overlap {inst x} {
    lassign [$inst getLocation] old_x y
    set box [$inst getBBox]
    set x0 $x
    set x1 [expr {$x + [$box xMax] - [$box xMin]}]
    foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set b [$other getBBox]
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} { return 1 }
    }
    return 0
}
proc align_column {names} {
    set insts [lmap name $names { $::block findInst $name }]
    set xs [lsort -integer -unique [lmap inst $insts { lindex [$inst getLocation] 0 }]]
    foreach x $xs {
        set free 1
        foreach inst $insts { if {[fixed_overlap $inst $x]} { set free 0; break } }
        if {!$free} continue
        foreach inst $insts {
            $inst setLocation $x [lindex [$inst getLocation] 1]
            $inst setPlacementStatus FIRM
        }
        puts [format "clock: %s aligned at %.3f um (legal x's: %s)" [join $names {, }] [microns $x] \
            [lmap x $xs { format %.3f [microns $x] }]]
        return
    }
    error "clock: no common free x for [join $names {, }] among [lmap x $xs { microns $x }] um"
}
align_column {clk_trunk_lower clk_trunk_upper}
align_column {clk_tap_row0 clk_tap_row1 clk_tap_row2 clk_tap_row3}
detailed_placement
foreach set {{clk_trunk_lower clk_trunk_upper} {clk_tap_row0 clk_tap_row1 clk_tap_row2 clk_tap_row3}} {
    set xs [lsort -unique [lmap name $set { lindex [[$block findInst $name] getLocation] 0 }]]
    if {[llength $xs] != 1} { error "clock: $set left at x's $xs after legalisation" }
}

# UNTOUCHABLE TRUNK
# Repairs size and remove the cells and wires of a tree made by hand unless they are untouchable.
foreach name $trunk_cells { [$block findInst $name] setDoNotTouch 1 }
foreach name [concat clk $trunk_nets] { [$block findNet $name] setDoNotTouch 1 }

# TREES BELOW THE TAPS
# The builder starts from the clock sources and keeps the untouchable trunk, so it builds only below the
# group roots, and the ring clock's tree, and balances the branches behind the clock gates with the rest.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -clone_clock_gates -max_skew 30 -max_slew 60 -apply_ndr half
set ::clock_tree_built 1
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# BALANCE
# A bank's registers are clocked at its pin's arrival plus the mean arrival behind the pin from the bank's view.
# Each group gets a chain of delay buffers ahead of its root, so that its registers' mean arrival comes as close
# to the banks' as it can at both corners.
proc bank_arrival {corner} {
    set file [open $::env(BANK_VIEWS)/sf_bank_$corner.arrival]
    lassign [lsearch -inline -index 0 [split [read $file] \n] clk] clock flops mean
    close $file
    set pins [get_pins -of_objects [get_cells -filter "ref_name == sf_bank" *] -filter "name == clk"]
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [scene_arrival clk $pin func_$corner] + $mean}] }
    expr {$sum / [llength $pins]}
}

# A group's registers are those whose clock passes its root, found by walking down the tree.
proc tree_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[tree_registers [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isSequential]} {
            lappend registers $iterm
        }
    }
    return $registers
}

proc group_arrivals {group corner} {
    set root [$::block findInst clk_${group}_root]
    set arrivals {}
    foreach iterm [tree_registers [[$root findITerm Y] getNet]] {
        lappend arrivals [scene_arrival clk [sta::db_to_sta_pin $iterm] func_$corner]
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The group's tree scales from SS to FF differently from the bank's, so no count of one size of buffer meets both
# corners closely. Each group's offsets are measured without delay and with one buffer of each kind (BUFx4,
# BUFx2 and BUFx2 in SLVT), and the chain whose predicted larger offset of the two corners is smallest is built.
proc add_delay {group step cell} {
    global block
    set group_root [$block findInst clk_${group}_root]
    lassign [$group_root getLocation] x y
    set feed_net [[$group_root findITerm A] getNet]
    $feed_net setDoNotTouch 0
    $group_root setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins [get_pins clk_${group}_root/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clk_${group}_delay$step \
        -net_name clknet_${group}_delay$step
    $feed_net setDoNotTouch 1
    $group_root setDoNotTouch 1
    set net [[$group_root findITerm A] getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    estimate_parasitics -placement
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
}

proc remove_delay {group inst} {
    global block
    set group_root [$block findInst clk_${group}_root]
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach object [list $net $input $group_root $inst] { $object setDoNotTouch 0 }
    [$group_root findITerm A] disconnect
    [$group_root findITerm A] connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach object [list $input $group_root] { $object setDoNotTouch 1 }
    estimate_parasitics -placement
}

proc offsets {group} {
    lmap corner {SS FF} { expr {[mean [group_arrivals $group $corner]] - [bank_arrival $corner]} }
}

set kinds {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
estimate_parasitics -placement
foreach group $groups {
    set base [offsets $group]
    set delays {}
    foreach kind $kinds {
        set inst [add_delay $group 0 $kind]
        dict set delays $kind [lmap after [offsets $group] before $base { expr {$after - $before} }]
        remove_delay $group $inst
    }
    set best {}
    for {set large 0} {$large <= 10} {incr large} {
        for {set small 0} {$small <= 3} {incr small} {
            for {set fast 0} {$fast <= 3} {incr fast} {
                set worst 0.0
                foreach corner {0 1} {
                    set offset [lindex $base $corner]
                    foreach kind $kinds count [list $large $small $fast] {
                        set offset [expr {$offset + $count * [lindex [dict get $delays $kind] $corner]}]
                    }
                    set worst [expr {max($worst, abs($offset))}]
                }
                set count [expr {$large + $small + $fast}]
                if {![llength $best] || $worst < [lindex $best 0] - 0.5 ||
                    (abs($worst - [lindex $best 0]) <= 0.5 && $count < [lindex $best 1])} {
                    set best [list $worst $count $large $small $fast]
                }
            }
        }
    }
    lassign $best predicted count large small fast
    set chain [concat [lrepeat $large [lindex $kinds 0]] [lrepeat $small [lindex $kinds 1]] \
        [lrepeat $fast [lindex $kinds 2]]]
    set step 0
    foreach kind $chain { add_delay $group [incr step] $kind }
    lassign [offsets $group] offset_ss offset_ff
    puts [format "clock: %s gets %d delay buffers (%d BUFx4, %d BUFx2, %d BUFx2 SLVT), offsets %+.1f ps at SS and\
        %+.1f ps at FF (predicted at most %.1f)" $group $count $large $small $fast $offset_ss $offset_ff $predicted]
}

# SPARE FLOPS ON THE TREES
# Each on the nearest leaf net of its clock whose path from the port holds buffers alone, as one more sink of
# about 0.5 fF
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set source $net
    while {![llength [$source getBTerms]]} {
        set upstream ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
        }
        if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} break
        set source [[$upstream findITerm A] getNet]
    }
    if {[llength [$source getBTerms]]} { dict lappend leaves [[lindex [$source getBTerms] 0] getName] $driver }
}
foreach spare $spare_clocks {
    lassign $spare pin clock
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach driver [dict get $leaves $clock] {
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    set inst [$pin getInst]
    $inst setDoNotTouch 0
    $pin connect [[[lindex $best 1] findITerm Y] getNet]
    $inst setDoNotTouch 1
}
puts "clock: [llength $spare_clocks] spare flops on their nearest leaves"

detailed_placement
check_placement

# TRUNK ROUTING
# The trunk and taps route at six times the spacing on M6 and M7, and go first in detailed routing. Below the
# centre the spine carries the upper banks' buses and its own nets to the foot, and at twice the spacing those
# nets took the nearest tracks beside the trunk: 5.6 fF of coupling on the lower half's net against 0.1 fF on the
# upper half's, which put the lower banks' pins 3 to 4 ps after the upper ones. The kit allows only widths of 32,
# 160, 288, 416 and 544 nm on these layers, with vias as wide as the wire, so the trunk keeps the 32 nm width.
create_ndr -name clock_trunk -spacing {M6:M7 *6}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
    keep_on_layers $name M6-M7
}

# REPORTS
estimate_parasitics -placement
foreach corner {SS FF} {
    set banks [bank_arrival $corner]
    puts [format "clock: %s banks' registers mean %.1f ps" $corner $banks]
    foreach group $groups {
        set values [group_arrivals $group $corner]
        puts [format "clock: %s %s %d registers mean %.1f min %.1f max %.1f ps, %+.1f ps from the banks" \
            $corner $group \
            [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[mean $values] - $banks}]]
    }
    foreach cell $trunk_cells {
        foreach pin {A Y} {
            set name $cell/$pin
            puts [format "clock: %s %s at %.1f ps, slew %.1f ps" $corner $name \
                [scene_arrival clk [get_pins $name] func_$corner] [get_property [get_pins $name] slew_max]]
        }
    }
    foreach bank [lsort [lmap cell [get_cells -filter "ref_name == sf_bank" *] { get_full_name $cell }]] {
        puts [format "clock: %s %s/clk at %.1f ps" $corner $bank [scene_arrival clk [get_pins $bank/clk] func_$corner]]
    }
}
report_cts
write_db $::env(RESULTS)/clock.odb
