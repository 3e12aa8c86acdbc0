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

# TREE
# LVT buffers, which cut the insertion delay by about a third against RVT, so the top has less to balance.
# Gates are copied out to their registers, so that each copy drives its registers without a subtree and the
# enables, some of which come straight from ports, keep most of the period. Skew is bounded so that the builder
# does not trade it for slack: the port registers must stay near the mean arrival, which the budgets count from.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -clone_clock_gates -max_skew 25 -max_slew 60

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
global_connect
detailed_placement
check_placement

# Both skew and latency are judged again with the SRAMs on the tree.
estimate_parasitics -placement
repair_clock_tree -max_skew 25 -max_slew 60
report_cts
report_clock_skew
report_clock_latency

write_db $::env(OUT_DIR)/tree.odb
write_def $::env(OUT_DIR)/tree.def
