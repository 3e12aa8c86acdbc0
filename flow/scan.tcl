# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name so that registers
# still pair with the RTL. The kit's scan flops have QN only, so every chain inverts at each stage.
# SI stays open until the chains are stitched.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} { error "scan: no net on port $enable_port" }
    set enable [$enable_term getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "scan: $master_name has no scan twin" }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} { error "scan: [$inst getName] is a $master_name, which has no scan twin" }
    }
    puts "scan: $swapped flops now scan flops"
    return $swapped
}

# CLOCK OF A FLOP
# The port whose clock reaches the pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB[0-9]|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# STITCH
# chains: a list of {clock scan_in scan_out}. The flops of one clock are cut into horizontal bands of equal
# count, one per chain of that clock, north to south. Inside a band the chain runs in strips about 5 um
# high, west along one strip and back east along the next, so it starts and ends at the east edge. A chain
# never ends on an instance that matches one of the patterns in last_excluded.
proc scan_stitch {chains {last_excluded {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend by_clock $clock [list $inst $x $y]
    }
    set chain_clocks [lsort -unique [lmap chain $chains {lindex $chain 0}]]
    dict for {clock flops} $by_clock {
        if {$clock ni $chain_clocks} { error "stitch: [llength $flops] scan flops on clock '$clock', which no chain takes" }
    }

    set orders {}
    foreach clock $chain_clocks {
        set members [lsearch -all -inline -index 0 $chains $clock]
        set flops [lsort -integer -decreasing -index 2 [dict get $by_clock $clock]]
        set band_size [expr {int(ceil(double([llength $flops]) / [llength $members]))}]
        set band_index 0
        foreach chain $members {
            set band [lrange $flops [expr {$band_index * $band_size}] [expr {($band_index + 1) * $band_size - 1}]]
            incr band_index
            if {![llength $band]} { error "stitch: chain [lindex $chain 1] gets no flop" }
            set top [lindex $band 0 2]
            set bottom [lindex $band end 2]
            set strips [expr {max(2, 2 * int(round(($top - $bottom) / (10.0 * $dbu))))}]
            set strip_height [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
            set order {}
            for {set strip 0} {$strip < $strips} {incr strip} {
                set row {}
                foreach flop $band {
                    if {min($strips - 1, int(($top - [lindex $flop 2]) / $strip_height)) == $strip} { lappend row $flop }
                }
                set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
                lappend order {*}[lmap flop [lsort -integer $direction -index 1 $row] {lindex $flop 0}]
            }
            # The last flop of the chain must be one that may end it
            set last [expr {[llength $order] - 1}]
            while {$last >= 0 && [scan_excluded [lindex $order $last] $last_excluded]} { incr last -1 }
            if {$last < 0} { error "stitch: no flop may end chain [lindex $chain 1]" }
            set flop [lindex $order $last]
            set order [lreplace $order $last $last]
            lappend order $flop
            dict set orders [lindex $chain 1] [list [lindex $chain 2] $order]
        }
    }

    dict for {scan_in entry} $orders {
        lassign $entry scan_out order
        scan_connect $scan_in $scan_out $order
    }
}

proc scan_excluded {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Before stitching, synthesis holds a scan output low through a tie cell and perhaps buffers. The driver is
# taken off the port, and each cell that then drives nothing goes, back to the tie.
proc scan_remove_dead_driver {iterm} {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return }
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers $other } else { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers { scan_remove_dead_driver $driver }
        }
    }
}

# scan_in feeds the first flop, each QN feeds the next SI, and the last QN drives scan_out.
proc scan_connect {scan_in scan_out order} {
    set block [ord::get_db_block]
    set source_net [scan_port_net $scan_in]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { error "stitch: [$flop getName]/SI is already connected" }
        $scan_input connect $source_net
        set source_net [[$flop findITerm QN] getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "scan_[$flop getName]"]
            [$flop findITerm QN] connect $source_net
        }
    }

    set out_net [scan_port_net $scan_out]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { scan_remove_dead_driver $iterm }
    }

    # The last flop's output net becomes the port's net. Where that net already drives another port, a
    # buffer drives the scan output instead.
    set last [lindex $order end]
    set last_output [[$last findITerm QN] getNet]
    if {[llength [$last_output getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[regsub -all {[^A-Za-z0-9]+} $scan_out _]buffer"]
        [$buffer findITerm A] connect $last_output
        [$buffer findITerm Y] connect $out_net
    } else {
        foreach iterm [$last_output getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$inst findITerm $pin] connect $out_net
        }
        odb::dbNet_destroy $last_output
    }
    puts "stitch: $scan_in to $scan_out holds [llength $order] flops, [[lindex $order 0] getName] to [$last getName]"
}
