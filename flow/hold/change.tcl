set block_name snoop_filter
read_db $::env(START)
set block [ord::get_db_block]

proc fail {message} {
    puts "change: FAIL $message"
    exit 1
}

proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin {inst_name pin_name} {
    set iterm [[inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin_name" }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} { fail "$inst_name/$pin_name is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc master_of {iterm} { [[$iterm getInst] getMaster] getName }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Through buffers and hold delay cells back to the first other cell
proc source_cell {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return NULL }
        if {![string match BUF* [master_of $iterm]] && ![string match HB* [master_of $iterm]]} {
            return [$iterm getInst]
        }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
}

# Registers carry the suffix that synthesis gave them, and their names escape the brackets
proc register {name} {
    set matches {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$_" [string map {\\ ""} [$inst getName]]] == 0} { lappend matches $inst }
    }
    if {[llength $matches] != 1} { fail "register $name matches [llength $matches] instances" }
    return [lindex $matches 0]
}

# FUNCTION NETS OF RELEASE 1.2
# The counters-enabled and clear registers of CONTROL hold the write decode, the reset and the write data in their
# next-state logic, so the hold bit takes the same nets.
set clear_gate [[driver [[[register u_cfg_regs.clear_q] findITerm D] getNet]] getInst]
if {![string match NOR3* [[$clear_gate getMaster] getName]]} { fail "clear_q is not fed by a NOR3" }
set reset_stage [register u_reset.stage_q\[3\]]
set access [register u_node0.access_q]
set write_data [register u_node0.command_q\[10\]]
set command_write [register u_node0.command_write_q]
set collect [register u_node0.collect_q]
set ports_open [register u_reset.ports_open_q]
set result [register u_node0.result_data_q\[2\]]

set reset_net ""
set write_n_net ""
foreach pin_name {A B C} {
    set net [[$clear_gate findITerm $pin_name] getNet]
    set cell [source_cell $net]
    if {$cell eq $reset_stage} { set reset_net $net }
    if {$cell ne "NULL" && [string match NAND2* [[$cell getMaster] getName]]} { set write_n_net $net }
}
if {$reset_net eq "" || $write_n_net eq ""} { fail "the clear register's reset or write decode was not found" }

# The decode NAND2 takes access and write on one input and the address match on the other
set decode [source_cell $write_n_net]
set address_net ""
foreach pin_name {A B} {
    set net [[$decode findITerm $pin_name] getNet]
    set cell [source_cell $net]
    if {$cell ne "NULL" && [string match NOR4* [[$cell getMaster] getName]]} { set address_net $net }
}
if {$address_net eq ""} { fail "no address match at the write decode [$decode getName]" }

# The counters-enabled register takes the decode inverted
set enabled_gate [[driver [[[register u_cfg_regs.enabled_q] findITerm D] getNet]] getInst]
set write_net ""
foreach iterm [$enabled_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [source_cell [$iterm getNet]]
    if {$cell ne "NULL" && [string match INV* [[$cell getMaster] getName]] && \
            [source_cell [[$cell findITerm A] getNet]] eq $decode} {
        set write_net [$iterm getNet]
    }
}
if {$write_net eq ""} { fail "no inverted write decode" }

set data_n_net [[$write_data findITerm QN] getNet]
set command_read_net [[$command_write findITerm QN] getNet]

# An inverter behind the register, through buffers
proc inverted {register} {
    set nets [list [[$register findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [master_of $iterm]
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {[string match INV* $master]} { return $output }
            if {[string match BUF* $master] || [string match HB* $master]} { lappend nets $output }
        }
    }
    fail "no inverter behind [$register getName]"
}

set collect_net [inverted $collect]

# The four ready gates and their skid input, the skid register's output through an inverter
set ready_gates {}
foreach port {0 1 2 3} {
    set gate [source_cell [[$block findBTerm req${port}_ready] getNet]]
    if {![string match AND3* [[$gate getMaster] getName]]} { fail "req${port}_ready is not driven by an AND3" }
    set skid [register gen_port\[$port\].u_ingress.skid_ready_q]
    set found ""
    foreach pin_name {A B C} {
        set inverter [driver [[$gate findITerm $pin_name] getNet]]
        if {$inverter ne "NULL" && [string match INV* [master_of $inverter]] && \
                [source_cell [[[$inverter getInst] findITerm A] getNet]] eq $skid} {
            set found [list $gate $pin_name [[[$inverter getInst] findITerm A] getNet] [[$gate findITerm $pin_name] getNet]]
        }
    }
    if {$found eq ""} { fail "req${port}_ready has no skid input" }
    lappend ready_gates $found
}

set result_d_pin [$result findITerm D]
set result_d_net [$result_d_pin getNet]

puts "change: reset [$reset_net getName], write [$write_net getName] and [$write_n_net getName], address\
    [$address_net getName], data [$data_n_net getName], collect [$collect_net getName], read\
    [$command_read_net getName], read data [$result_d_net getName]"

# Through buffers and clock gates back to the clock port
proc clock_root {net} {
    while 1 {
        set bterm_list [$net getBTerms]
        if {[llength $bterm_list]} { return [[lindex $bterm_list 0] getName] }
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return "" }
        set cell [$iterm getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
}

# SPARES
# From the spare list, the cluster nearest each group's nets, with the cells it needs still tied
set spare_list {}
set list_file [open $::env(SPARE_LIST)]
while {[gets $list_file line] >= 0} {
    lassign $line name master
    lappend spare_list $name $master
}
close $list_file

proc net_centre {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest_cluster {point kinds {commit 1}} {
    set best ""
    set best_distance 1e12
    set clusters [dict create]
    foreach {name master} $::spare_list {
        if {[regexp {^spare(\d+)_} $name -> index]} { dict lappend clusters $index $name }
    }
    dict for {index names} $clusters {
        set picked {}
        foreach kind $kinds {
            set match ""
            foreach name $names {
                if {![string match spare${index}_${kind}* $name] || $name in $picked || $name in $::used} continue
                if {$kind eq "flop" && [clock_root [pin_net $name CLK]] ne "clk"} continue
                set match $name
                break
            }
            if {$match eq ""} break
            lappend picked $match
        }
        if {[llength $picked] != [llength $kinds]} continue
        lassign [centre [inst [lindex $names 0]]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $picked
        }
    }
    if {$best eq ""} { fail "no cluster has $kinds" }
    set ::distance $best_distance
    if {$commit} { lappend ::used {*}$best }
    return $best
}

set used {}
set hold_group [nearest_cluster [net_centre [list $reset_net $write_net $data_n_net]] {flop ao22 nor2 inv}]
lassign $hold_group hold_flop hold_mux hold_next hold_invert
# A port's gate is a NOR2 of skid not ready and hold, or an AND2 of skid ready and not hold, whichever spare
# is nearer its AND gate
set port_gates {}
foreach entry $ready_gates {
    lassign $entry gate
    set nor [nearest_cluster [centre $gate] nor2 0]
    set nor_distance $distance
    set and [nearest_cluster [centre $gate] and2 0]
    lappend port_gates [nearest_cluster [centre $gate] [expr {$distance < $nor_distance ? "and2" : "nor2"}]]
}
set read_group [nearest_cluster [net_centre [list $collect_net $command_read_net $address_net $result_d_net]] \
    {nand3 oai21 inv}]
lassign $read_group read_select read_merge read_invert
puts "change: hold bit on $hold_group, port gates $port_gates, read data on $read_group"

# EDITS
set changed {}

proc changed {net} {
    if {$net ni $::changed} { lappend ::changed $net }
}

proc join_pin {inst_name pin_name net} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        changed $old
        $iterm disconnect
    }
    $iterm connect $net
    changed $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

foreach name [concat $hold_group $port_gates $read_group] { [inst $name] setDoNotTouch 0 }
foreach name [concat $hold_group $port_gates $read_group] {
    foreach iterm [[inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare*_low [$net getName]]} { $net setDoNotTouch 0 }
    }
}

# Hold bit: next = ~reset & (write ? data : hold), the flop's QN is the inverted bit
set hold_n [new_net ingress_hold_n]
set hold_mux_n [new_net ingress_hold_mux_n]
set hold_d [new_net ingress_hold_next]
join_pin $hold_mux A1 $write_net
join_pin $hold_mux A2 $data_n_net
join_pin $hold_mux B1 $write_n_net
join_pin $hold_mux B2 $hold_n
join_pin $hold_mux Y $hold_mux_n
join_pin $hold_next A $hold_mux_n
join_pin $hold_next B $reset_net
join_pin $hold_next Y $hold_d
join_pin $hold_flop D $hold_d
join_pin $hold_flop QN $hold_n

set hold [new_net ingress_hold]
join_pin $hold_invert A $hold_n
join_pin $hold_invert Y $hold

# Ready: each port's gate takes skid ready and not hold
foreach entry $ready_gates spare $port_gates port {0 1 2 3} {
    lassign $entry gate pin_name skid_n_net skid_net
    set gated [new_net req${port}_skid_open]
    if {[string match *_and2_* $spare]} {
        join_pin $spare A $skid_net
        join_pin $spare B $hold_n
    } else {
        join_pin $spare A $skid_n_net
        join_pin $spare B $hold
    }
    join_pin $spare Y $gated
    join_pin [$gate getName] $pin_name $gated
}

# Read data bit 2: the register's next value gains collect & read & CONTROL & hold. The register holds its value
# on D, as every register of synthesis does, and its next value is cut from the read data net at its D pin.
set select_n [new_net control_read_n]
set old_n [new_net result_data_2_n]
set merged [new_net result_data_2]
join_pin $read_select A $collect_net
join_pin $read_select B $command_read_net
join_pin $read_select C $address_net
join_pin $read_select Y $select_n
join_pin $read_invert A $result_d_net
join_pin $read_invert Y $old_n
join_pin $read_merge A1 $select_n
join_pin $read_merge A2 $hold_n
join_pin $read_merge B $old_n
join_pin $read_merge Y $merged
join_pin [$result getName] D $merged

# SCAN
# The hold flop goes between the nearest pair of neighbouring core flops on one chain: the earlier flop's output
# feeds its SI and its QN feeds the later flop's SI. Its SE joins the later flop's scan enable.
lassign [centre [inst $hold_flop]] flop_x flop_y
set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    set earlier [driver $si_net]
    if {$earlier eq "NULL" || ![string match SDFH* [master_of $earlier]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
    if {[clock_root [[[$earlier getInst] findITerm CLK] getNet]] ne "clk"} continue
    lassign [centre $inst] x y
    lassign [centre [$earlier getInst]] ex ey
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y) + abs($ex - $flop_x) + abs($ey - $flop_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $inst $si_net]
    }
}
if {$best eq ""} { fail "no chain link of clk flops" }
lassign $best later link_net
set earlier [[driver $link_net] getInst]
join_pin $hold_flop SI $link_net
join_pin [$later getName] SI $hold_n
join_pin $hold_flop SE [[$later findITerm SE] getNet]
puts "change: chain link [$earlier getName] -> $hold_flop -> [$later getName]"

# REVISION 0x01
set low_tie {u_cfg_regs.u_revision.gen_bit\[0\].u_bit._1_}
set revision_net [pin_net $low_tie L]
[inst revision0_high] setDoNotTouch 0
[inst $low_tie] setDoNotTouch 0
$revision_net setDoNotTouch 0
join_pin revision0_high H $revision_net
[pin $low_tie L] disconnect
[inst revision0_high] setDoNotTouch 1
[inst $low_tie] setDoNotTouch 1

# Used spares stay fixed and untouchable
foreach name [concat $hold_group $port_gates $read_group] { [inst $name] setDoNotTouch 1 }

# NETS TO ROUTE
# Their wiring is still that of release 1.2 and is trimmed or replaced outside this database
set names {}
foreach net $changed {
    $net setDoNotTouch 0
    lappend names [$net getName]
}
set list_file [open $::env(CHANGED_NETS) w]
puts $list_file [join [lsort $names] \n]
close $list_file

set list_file [open $::env(USED_SPARES) w]
set roles [list $hold_flop "hold flop" $hold_mux "hold next-state choice" $hold_next "hold reset" \
    $hold_invert "hold inverter" $read_select "CONTROL read select" $read_merge "read data merge" \
    $read_invert "read data inverter" revision0_high "revision bit 0"]
foreach spare $port_gates port {0 1 2 3} { lappend roles $spare "port $port ready gate" }
foreach {name role} $roles {
    puts $list_file "$name $role"
}
close $list_file

write_db $::env(PATCHED).odb
write_def $::env(PATCHED).def
puts "change: [llength $changed] nets to route, [llength $used] spares used"
