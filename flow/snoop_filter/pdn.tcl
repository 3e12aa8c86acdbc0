source [file join [file dirname [info script]] .. checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# SPINE AND FOOT GRID, TOP MESH
# M9 carries each rail every 10 um over the whole top, and M8 every 5.2 um. The banks' M5 straps are reached from
# M8 only, so the spacing of the M8 straps is the bank's feed pitch. M8 is twice as dense as M9 because a stack
# from M5 to M8 has at most 8 cuts (below), and the banks need the extra stacks to hold their drop. The 1.0 um
# between M8 straps is the kit's spacing for wide M8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Via arrays at fixed cut pitches, because the default arrays break the kit's cut spacing (V6 and V8 above all).
# A stack from M5 to M8 lands on M6 and M7 pads as tall as its cut array, and M6 may be at most 0.64 um tall
# (M6.W.2), so a stack has at most 8 rows (0.6 um) and not the 20 that fill an M8 strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch {0.096 0.096}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
define_pdn_grid -name banks -macro -cells sf_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# STACK REPAIR
# Where an M5 strap ends inside an M8 strap, pdngen can give the V7 array one row more than the V6 array under
# it, and the outer V7 cuts then lack their 11 nm of M7 (V7.M7.EN.1). Such V7 arrays are cut back to the rows of
# the V6 array.
set block [ord::get_db_block]
set repaired 0
foreach net_name {VDD VSS} {
    set v6_rows [dict create]
    set v7_boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![[$box getBlockVia] hasParams]} continue
            set params [[$box getBlockVia] getViaParams]
            switch [[$params getCutLayer] getName] {
                V6 { dict set v6_rows [$box getViaXY] [$params getNumCutRows] }
                V7 { lappend v7_boxes [list $swire $box] }
            }
        }
    }
    foreach pair $v7_boxes {
        lassign $pair swire box
        set via [$box getBlockVia]
        set params [$via getViaParams]
        set xy [$box getViaXY]
        if {![dict exists $v6_rows $xy]} continue
        set rows [dict get $v6_rows $xy]
        if {[$params getNumCutRows] <= $rows} continue
        set name [$via getName]_rows$rows
        set short_via [$block findVia $name]
        if {$short_via eq "NULL"} {
            set short_via [odb::dbVia_create $block $name]
            $short_via setViaGenerateRule [$via getViaGenerateRule]
            $params setNumCutRows $rows
            $short_via setViaParams $params
        }
        odb::dbSBox_create $swire $short_via {*}$xy [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr repaired
    }
}
puts "pdn: $repaired V7 arrays cut back to their V6 rows"

# FEED POINTS
# The chip grid above meets each M9 strap every 40 um. Each meeting is a block pin, so the drop is counted from
# these points and not from the whole strap. VSS points sit halfway between VDD points. The grid generator's own
# pins where the M8 straps meet the die edge are removed.
set feed_pitch 40.0
set m9 [[ord::get_db_tech] findLayer M9]
foreach {net_name use first} [list VDD POWER [expr {$feed_pitch / 2}] VSS GROUND $feed_pitch] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    $bterm setSigType $use
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set x1 [$box xMin]
            set x2 [$box xMax]
            set side [expr {$x2 - $x1}]
            for {set y [ord::microns_to_dbu $first]} {$y + $side / 2 <= [$box yMax]} {incr y [ord::microns_to_dbu $feed_pitch]} {
                if {$y - $side / 2 < [$box yMin]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 $x1 [expr {$y - $side / 2}] $x2 [expr {$y + $side / 2}]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "$net_name: $count feed points on M9"
}

# CHECKS
# No M6 pad over 0.64 um tall (M6.W.2), and every V7 array 11 nm inside the M7 pad of the V6 array under it
# (V7.M7.EN.1)
set max_m6 [ord::microns_to_dbu 0.64]
set min_m7 [ord::microns_to_dbu 0.011]
set stacks 0
foreach net_name {VDD VSS} {
    set m7_pads [dict create]
    set v7_spans [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            set xy [$box getViaXY]
            set y [lindex $xy 1]
            set spans [dict create]
            foreach shape [$via getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set low [expr {$y + [$shape yMin]}]
                set high [expr {$y + [$shape yMax]}]
                if {[dict exists $spans $layer]} {
                    lassign [dict get $spans $layer] other_low other_high
                    set low [expr {min($low, $other_low)}]
                    set high [expr {max($high, $other_high)}]
                }
                dict set spans $layer [list $low $high]
            }
            if {[dict exists $spans M6]} {
                lassign [dict get $spans M6] low high
                if {$high - $low > $max_m6} {
                    error "pdn: M6 pad [ord::dbu_to_microns [expr {$high - $low}]] um tall at ([join [lmap value $xy { ord::dbu_to_microns $value }] {, }]) on $net_name"
                }
            }
            if {[dict exists $spans V6]} { dict set m7_pads $xy [dict get $spans M7] }
            if {[dict exists $spans V7]} { dict set v7_spans $xy [dict get $spans V7] }
        }
    }
    dict for {xy span} $v7_spans {
        set place "([join [lmap value $xy { ord::dbu_to_microns $value }] {, }]) on $net_name"
        if {![dict exists $m7_pads $xy]} { error "pdn: V7 without a V6 array under it at $place" }
        lassign $span low high
        lassign [dict get $m7_pads $xy] pad_low pad_high
        if {$low - $pad_low < $min_m7 || $pad_high - $high < $min_m7} { error "pdn: V7 less than 11 nm inside M7 at $place" }
        incr stacks
    }
}
puts "pdn: $stacks stacks from M5 to M8, none with a tall M6 pad or a V7 short of M7"
check_supply_pins pdn
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
