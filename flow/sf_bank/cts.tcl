source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_db $::env(OUT_DIR)/placed.odb
read_scenes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source $platform/setRC.tcl

# CELL CHOICE
# From here on clock gates may be sized and copied, but not into the DC variants, which have no test enable.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*DC*}

# CLOCK WIRES
# The tree runs on M4 and M5, and the platform's clock estimate (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer M5

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the three SRAMs on a tree of their own, balanced apart from the registers. Their
# clock pins are taken off the clock net here and joined to the register tree once it stands.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend macro_clocks $pin
}

# SPARE FLOPS OFF THE TREE
# The spare flops stay untouchable, which the tree builder does not allow on its sinks, and a few of them in
# corners of few registers would pull its levels out of shape. Their clock pins are taken off the clock net here
# and joined to the nearest leaf once the tree stands.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare*_flop* [$inst getName]]} continue
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
    lappend spare_clocks [$inst findITerm CLK]
}

# TREE
# LVT buffers, which cut the insertion delay by about a third against RVT, so the top has less to balance.
# Gates are copied out to their registers, so that each copy drives its registers without a subtree and the
# enables, some of which come straight from ports, keep most of the period. Skew is bounded so that the builder
# does not trade it for slack: the port registers must stay near the mean arrival, which the budgets count from.
# Leaves take up to 30 sinks within 40 um, and trunk wires run up to 100 um between cells.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 100 \
    -clone_clock_gates -max_skew 25 -max_slew 60

# TREE TOP
# The SRAM column closes M2 to M4 from the south edge up to its top, so the channel between the SRAMs is reached
# only from the north strip, about 125 um of wire from the clock pin. The builder reaches its leaves from there
# through chains of single buffers. Its levels above the first gate or register are taken out here and built
# again from the floorplan: a root at the pin, a trunk for the east part, and hubs of at most six leaves, those
# of the channel at its mouth.
# The descent stops at the first level with a gate or register among its loads. Where the builder hangs a gate
# high in the tree, that level can be one of leaf buffers, hundreds of them; hubs of six over such a level stack
# up and leave the registers far apart (the derivative bank, 273 leaves and 93.6 ps of skew). The descent then
# keeps the level above, whose buffers stay the builder's, once the next level would hold over 64 loads.
set max_branches 64
set dbu [$block getDefUnits]
set clock_net [$block findNet clk]
set upper {}
set branches {}
set previous {}
set level [list $clock_net]
while {![llength $branches]} {
    set loads {}
    set below {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend below [[$inst findITerm Y] getNet] }
        }
    }
    if {![llength $loads]} { error "cts: the tree of clk reaches no register" }
    if {[llength $loads] > $max_branches && [llength $previous]} {
        set upper [lrange $upper 0 end-[llength $previous]]
        set branches $previous
        puts "cts: [llength $loads] loads below the builder's level of [llength $previous] buffers, which stays"
    } elseif {[llength $below] < [llength $loads]} {
        set branches $loads
    } else {
        lappend upper {*}[lmap iterm $loads { $iterm getInst }]
        set previous $loads
        set level $below
    }
}
foreach iterm $branches { $iterm disconnect }
foreach inst $upper {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts: [llength $upper] buffers of the builder taken out above [llength $branches] leaves"

# Regions by the SRAM column
set column_x 0
set column_y 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column_x [expr {max($column_x, [[$inst getBBox] xMax])}]
    set column_y [expr {max($column_y, [[$inst getBBox] yMax])}]
}
set pending {}
foreach iterm $branches {
    lassign [$iterm getAvgXY] found x y
    set region [expr {$y >= $column_y ? "north" : ($x >= $column_x ? "east" : "west")}]
    dict lappend pending $region [list $iterm $x $y]
}

# Groups of at most six leaves, halved across their longer side
set groups {}
while {[dict size $pending]} {
    set name [lindex [dict keys $pending] 0]
    set members [dict get $pending $name]
    set pending [dict remove $pending $name]
    if {[llength $members] <= 6} {
        dict set groups $name $members
        continue
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -real -index [expr {$width > $height ? 1 : 2}] $members]
    set half [expr {[llength $members] / 2}]
    dict set pending ${name}_a [lrange $members 0 [expr {$half - 1}]]
    dict set pending ${name}_b [lrange $members $half end]
}

proc clock_buffer {name input x y} {
    global block rule
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
}

# Root, east trunk and hubs
# Their nets take the wide rule that the builder gave its own upper levels and the port's net. Without it the
# output ports missed hold on the routed layout, and the ECO stage padded them at the cost of 40 ps of setup.
set rule [$clock_net getNonDefaultRule]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set root [clock_buffer root $clock_net [expr {[$port_box xMin] - 3 * $dbu}] [$port_box yCenter]]
set places {}
dict for {name members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
    if {[string match west* $name]} { set y [expr {$column_y + $dbu}] }
    dict set places $name [list $x $y]
}
set east [dict filter $places key east*]
set count [dict size $east]
set trunk [clock_buffer east_trunk [output_net $root] \
    [expr {[tcl::mathop::+ {*}[lmap place [dict values $east] { lindex $place 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap place [dict values $east] { lindex $place 1 }]] / $count}]]
set hubs {}
dict for {name members} $groups {
    lassign [dict get $places $name] x y
    set feed [expr {[string match east* $name] ? $trunk : $root}]
    set hub [clock_buffer $name [output_net $feed] $x $y]
    foreach member $members { [lindex $member 0] connect [output_net $hub] }
    lappend hubs $hub
    puts [format "cts: hub %s drives %d leaves at %.1f %.1f" $name [llength $members] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# Hubs, then the leaves and gates that they drive, take one size step at a time, kept only where it helps, so
# that the mean arrival of the registers under each comes within 3 ps of that under the latest hub at full
# strength. The arrival is the slow corner's late one averaged with the fast corner's early one, scaled by the
# ratio of the two corners' latencies (1.55). The channel's delay is mostly wire and the east part's mostly
# cells, so a balance at the slow corner alone leaves the east part early at the fast corner, and the port
# registers there then need hold cells that cost their setup.
proc clock_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell] || [string match ICG* $cell]} {
            lappend pins {*}[clock_pins_below [output_net $inst]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + 1.55 * [get_property $pin arrival_min_rise]) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc size_family {inst} {
    set cell [[$inst getMaster] getName]
    if {[regexp {^BUFx(4|6f|8|12f|16f)_ASAP7_75t_L$} $cell]} {
        return {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    }
    if {[regexp {^ICGx[1-5]_ASAP7_75t_(L|SL|R)$} $cell -> vt]} {
        return [lmap size {1 2 3 4 5} { string cat ICGx${size}_ASAP7_75t_$vt }]
    }
    return {}
}
set cells {}
foreach hub $hubs { dict set cells $hub [clock_pins_below [output_net $hub]] }
foreach hub $hubs {
    foreach iterm [[output_net $hub] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![llength [size_family $inst]]} continue
        dict set cells $inst [clock_pins_below [output_net $inst]]
    }
}
set target [tcl::mathfunc::max {*}[lmap hub $hubs { mean_arrival [dict get $cells $hub] }]]
set moves 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {inst pins} $cells {
        set arrival [mean_arrival $pins]
        if {abs($arrival - $target) < 3} continue
        set family [size_family $inst]
        set size [lsearch $family [[$inst getMaster] getName]]
        set step [expr {$arrival < $target ? $size - 1 : $size + 1}]
        if {$step < 0 || $step >= [llength $family]} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $family $step]]
        estimate_parasitics -placement
        if {abs([mean_arrival $pins] - $target) < abs($arrival - $target)} {
            incr changed
        } else {
            $inst swapMaster [[ord::get_db] findMaster [lindex $family $size]]
        }
    }
    estimate_parasitics -placement
    incr moves $changed
    if {!$changed} break
}
puts [format "cts: %d size steps over %d cells, registers aimed at %.1f ps" $moves [dict size $cells] $target]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, driven by the net that feeds the leaf buffer of ungated registers
# nearest its clock pin. It is then clocked with the registers that feed it, and its 25 fF pin slows no leaf.
# A net is ungated if only buffers lie between it and the clock port.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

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
    if {$registers == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} continue
    lappend leaves $driver
}
if {![llength $leaves]} { error "cts: the tree has no buffered leaf net of registers" }

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step [expr {2 * [$block getDefUnits]}]
foreach pin $macro_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach driver $leaves {
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    lassign $best distance leaf
    set name [regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Placed a little way from the pin towards the leaf, and legalized below
    set toward [expr {[[$leaf getBBox] xCenter] > $x ? $step : -$step}]
    $buffer setLocation [expr {int($x + $toward)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk on its own buffer, fed beside %s (%.1f um)" [[$pin getInst] getName] [$leaf getName] \
        [expr {$distance / double([$block getDefUnits])}]]
}

# SPARE FLOPS ON THE REGISTER TREE
# Each on the leaf net nearest its clock pin, as one more sink of about 0.5 fF
foreach pin $spare_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach driver $leaves {
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    set inst [$pin getInst]
    $inst setDoNotTouch 0
    $pin connect [[[lindex $best 1] findITerm Y] getNet]
    $inst setDoNotTouch 1
}
puts "cts: [llength $spare_clocks] spare flops on their nearest leaves"

# SPREAD
# With the SRAMs and spare flops on the tree, every cell from the hubs down takes the size that brings the
# registers under it nearest to the registers' mean, in up to three passes from the top. Left below the hubs
# alone, it spread the registers further (37.2 ps at SS), so the hubs are sized again too. The hub means alone
# leave the builder's leaves and gate copies up to 30 ps apart under one hub. Neither size order is monotonic
# in delay (BUFx6f is faster than BUFx8, and an ICG above x3 mostly slows its registers), so every size is
# timed. The miss is the larger of the two corners' misses, the fast one scaled to the slow one by the ratio
# of the means, since a size moves both. A cell whose output slews over 60 ps pays for each ps over.
proc mean_arrivals {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}
# A level with CLOCK_SLOW_CELLS may also take RVT buffers, hold buffers and RVT gates, for registers that sit
# so near their hub that the slowest LVT size still clocks them early (the request queue under the north hubs,
# 21 ps before the mean at SS).
set slow_cells [expr {[info exists ::env(CLOCK_SLOW_CELLS)] && $::env(CLOCK_SLOW_CELLS) ne ""}]
proc size_choices {inst} {
    global slow_cells
    set cell [[$inst getMaster] getName]
    set buffers {^BUFx(2|3|4|6f|8|12f|16f)_ASAP7_75t_(L|SL)$}
    if {$slow_cells} { set buffers {^(BUFx(2|3|4|6f|8|12f|16f)_ASAP7_75t_(L|SL|R)|HB[1-4]xp67_ASAP7_75t_R)$} }
    if {[regexp $buffers $cell]} {
        set choices [concat [lmap size {2 3 4 6f 8 12f 16f} { string cat BUFx${size}_ASAP7_75t_L }] \
            BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
        if {$slow_cells} {
            lappend choices {*}[lmap size {2 3 4 6f 8} { string cat BUFx${size}_ASAP7_75t_R }] \
                {*}[lmap size {1 2 3 4} { string cat HB${size}xp67_ASAP7_75t_R }]
        }
        return $choices
    }
    if {[regexp {^ICGx[1-5]_ASAP7_75t_(L|SL|R)$} $cell -> vt]} {
        set choices [lmap size {1 2 3 4 5} { string cat ICGx${size}_ASAP7_75t_$vt }]
        if {$slow_cells} {
            set choices [lsort -unique [concat $choices [lmap size {1 2 3 4 5} { string cat ICGx${size}_ASAP7_75t_R }] \
                [lmap size {1 2 3 4 5} { string cat ICGx${size}_ASAP7_75t_L }]]]
        }
        return $choices
    }
    return {}
}
proc cost {inst pins} {
    global target_late target_early
    lassign [mean_arrivals $pins] late early
    set miss [expr {max(abs($late - $target_late), abs($early - $target_early) * $target_late / $target_early)}]
    set slew [get_property [get_pins [$inst getName]/[output_pin $inst]] slew_max]
    expr {$miss + max(0.0, $slew - 60.0)}
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getMTerm] getName] }
    }
}
set sram_pins [lmap pin $macro_clocks { string cat [[$pin getInst] getName]/clk }]
proc register_pins_below {net} {
    global sram_pins
    lmap pin [clock_pins_below $net] { if {[get_full_name $pin] in $sram_pins} continue; set pin }
}
set registers [register_pins_below [output_net $root]]
lassign [mean_arrivals $registers] target_late target_early

# A level with CLOCK_ARRIVAL_SHIFT aims its registers that many ps later at SS than its own mean, and the fast
# corner by the same share, so that a bank built to drop into another bank's place lands on the mean arrival
# that the top's tree was balanced to.
if {[info exists ::env(CLOCK_ARRIVAL_SHIFT)] && $::env(CLOCK_ARRIVAL_SHIFT) ne ""} {
    set target_early [expr {$target_early * (1.0 + $::env(CLOCK_ARRIVAL_SHIFT) / $target_late)}]
    set target_late [expr {$target_late + $::env(CLOCK_ARRIVAL_SHIFT)}]
}
for {set pass 0} {$pass < 3} {incr pass} {
    set moves 0
    set level $hubs
    set count 0
    while {[llength $level]} {
        set below {}
        foreach inst $level {
            set pins [register_pins_below [output_net $inst]]
            if {[llength $pins] && [llength [size_choices $inst]]} {
                incr count
                set master [[$inst getMaster] getName]
                set best [list [cost $inst $pins] $master]
                foreach cell [size_choices $inst] {
                    if {$cell eq $master || [lindex $best 0] < 3} continue
                    $inst swapMaster [[ord::get_db] findMaster $cell]
                    estimate_parasitics -placement
                    set value [cost $inst $pins]
                    if {$value < [lindex $best 0] - 0.5} { set best [list $value $cell] }
                }
                $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
                estimate_parasitics -placement
                if {[lindex $best 1] ne $master} { incr moves }
            }
            foreach iterm [[output_net $inst] getITerms] {
                if {![$iterm isOutputSignal] && [llength [size_choices [$iterm getInst]]]} { lappend below [$iterm getInst] }
            }
        }
        set level $below
    }
    lassign [mean_arrivals $registers] late early
    puts [format "cts: pass %d changes %d of %d cells, registers at %.1f and %.1f ps against %.1f and %.1f ps" \
        $pass $moves $count $late $early $target_late $target_early]
    if {!$moves} break
}

global_connect
detailed_placement
check_placement

# The tree is reported with the SRAMs on it. It is not evened out again: their own buffers put the SRAMs about
# 30 ps after the registers, and rounds that narrow that gap spread the registers by some 10 ps more.
estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency

write_db $::env(OUT_DIR)/tree.odb
write_def $::env(OUT_DIR)/tree.def
