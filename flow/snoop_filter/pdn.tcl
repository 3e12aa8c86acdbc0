set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# SPINE AND FOOT GRID, TOP MESH
# M8 and M9 carry each rail every 10 um over the whole top. The banks' M5 straps are reached from M8 only, so the
# spacing of the M8 straps is the bank's feed pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Via arrays at fixed cut pitches, because the default arrays break the kit's cut spacing (V6 and V8 above all)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch {0.096 0.096}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
define_pdn_grid -name banks -macro -cells sf_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

pdngen

# FEED POINTS
# The chip grid above meets each M9 strap every 40 um. Each meeting is a block pin, so the drop is counted from
# these points and not from the whole strap. VSS points sit halfway between VDD points. The grid generator's own
# pins where the M8 straps meet the die edge are removed.
set feed_pitch 40.0
set block [ord::get_db_block]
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
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} { error "pdn: [$inst getName]/$pin is not on $pin" }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
