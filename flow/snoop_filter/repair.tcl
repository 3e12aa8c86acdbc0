# WHOLE-BLOCK CLOCK REFERENCE
# At the chip, and in flat timing, the banks' flops are the block's flops too, and the port budgets count from the
# mean clock arrival at all of them. The banks' flops are clocked 10 to 40 ps before the spine's, so that mean lies
# before the one that at_mean_arrival finds among the spine's flops alone. The repair stages read constraints that
# call this proc instead: each bank counts with the number of its flops and their mean arrival behind its clock
# pin (from the bank's view of the corner), and the reference is the tree pin nearest the whole mean at every scene.
proc scene_arrival {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc whole_block_arrival {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list -clock $clock] }

    # The constraints are read before the stage's own parasitics, so the choice rests on the placement's.
    if {![info exists ::parasitics_read]} { estimate_parasitics -placement }
    set scenes [lmap scene [get_scenes -modes [sta::cmd_mode_name]] { $scene name }]

    # The spine's own flops, counted as at_mean_arrival counts them
    set flops 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        incr flops
    }

    # The banks' flops behind their clock pins
    set banks [get_cells -quiet -filter "ref_name == sf_bank" *]
    set means {}
    foreach scene $scenes {
        set corner [lindex [split $scene _] end]
        set file [open $::env(BANK_VIEWS)/sf_bank_$corner.arrival]
        set line [lsearch -inline -index 0 [split [read $file] \n] $clock]
        close $file
        lassign $line -> bank_flops bank_mean
        set sum [expr {$flops * [mean_clock_arrival $clock $scene]}]
        set count $flops
        foreach bank $banks {
            set pin_arrival [scene_arrival $clock [get_pins [get_full_name $bank]/clk] $scene]
            if {$pin_arrival eq ""} { error "whole_block_arrival: no $clock at [get_full_name $bank]/clk in $scene" }
            set sum [expr {$sum + $bank_flops * ($pin_arrival + $bank_mean)}]
            incr count $bank_flops
        }
        dict set means $scene [expr {$sum / $count}]
    }

    # Nearest tree pin at every scene
    set best ""
    foreach cell [get_cells clkbuf_*] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set off 0.0
            foreach scene $scenes {
                set arrival [scene_arrival $clock $pin $scene]
                if {$arrival eq ""} { set off Inf; break }
                set off [expr {max($off, abs($arrival - [dict get $means $scene]))}]
            }
            if {$best eq "" || $off < $best_off} { lassign [list $pin $off] best best_off }
        }
    }
    if {$best eq ""} { error "whole_block_arrival: no tree pin of $clock" }
    dict for {scene mean} $means {
        puts [format "repair: %s whole-block mean arrival %.1f ps in %s, %d flops" $clock $mean $scene $count]
    }
    puts [format "repair: %s port reference %s, off by %.1f ps at most" $clock [get_full_name $best] $best_off]
    return [list -clock $clock -reference_pin $best]
}

# PORT-TO-PORT BRANCHES
# rst_n reaches the req*_ready outputs through two gates, and the same nets feed the ingress registers. Hold repair
# pads such a net at its driver, or swaps its driver for a delay cell, which slows the port-to-port path as well.
# During hold repair the nets and cells of every path from an input to an output are left untouched, after a
# buffer has taken over each load that is on no such path, so that the padding lands on the register branches alone.
proc port_path_nets {} {
    set inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
    set forward {}
    foreach pin [get_fanout -from $inputs -flat] { dict set forward [get_full_name $pin] 1 }
    set nets {}
    foreach pin [get_fanin -to [all_outputs] -flat] {
        if {![dict exists $forward [get_full_name $pin]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    return [dict keys $nets]
}

proc keep_port_paths {script} {
    set nets [port_path_nets]
    set on_paths {}
    foreach pin [get_fanin -to [all_outputs] -flat] { dict set on_paths [get_full_name $pin] 1 }
    set split 0
    foreach name $nets {
        set others {}
        foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
            if {![dict exists $on_paths [get_full_name $pin]]} { lappend others $pin }
        }
        if {![llength $others]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others -buffer_name port_branch -net_name port_branch
        incr split
    }
    set cells {}
    foreach name $nets {
        foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
            dict set cells [get_full_name [get_property $pin instance]] 1
        }
    }
    set cells [get_cells [dict keys $cells]]
    puts "repair: [llength $nets] nets and [llength $cells] cells on port-to-port paths kept, $split branches split off"
    set_dont_touch [get_nets $nets]
    set_dont_touch $cells
    catch {uplevel 1 $script} result options
    unset_dont_touch [get_nets $nets]
    unset_dont_touch $cells
    return -options $options $result
}

# The port-to-port paths have a hold check of their own, which needs some 30 ps at FF between the early and the
# late arrival at the reference: a last pass gives them that and port_margin more, and nothing else misses then.
proc repair_hold_off_port_paths {port_margin args} {
    keep_port_paths [list repair_timing -hold {*}$args]
    repair_timing -hold -hold_margin $port_margin -hold_missed_only
}
