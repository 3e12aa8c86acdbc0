# WHOLE-BLOCK CLOCK REFERENCE
# At the chip, and in flat timing, the banks' flops are the block's flops too, and the port budgets count from the
# mean clock arrival at all of them. The banks' flops are clocked 10 to 40 ps before the spine's, so that mean lies
# before the one that at_mean_arrival finds among the spine's flops alone. The repair stages read constraints that
# call this proc instead: each bank counts with the number of its flops and their mean arrival behind its clock
# pin (from the bank's view of the corner), and the reference is the pin of the tree or of a flop nearest the
# whole mean. No pin is near it at both corners, so the maximum delays (side max) take the pin nearest at the
# slow corner and the minimum delays (min) the one nearest at the fast corner.
proc scene_arrival {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc whole_block_arrival {clock side} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list -clock $clock] }

    # The clocks are propagated here, ahead of the stage, as at_mean_arrival does. Constraints read before the
    # stage's own parasitics choose on the placement's.
    set_propagated_clock [all_clocks]
    if {![info exists ::parasitics_read]} { estimate_parasitics -placement }
    set corner [dict get {max SS min FF} $side]
    set scenes [lsearch -all -inline [lmap scene [get_scenes -modes [sta::cmd_mode_name]] { $scene name }] *_$corner]
    if {![llength $scenes]} { error "whole_block_arrival: no scene at $corner" }

    # The spine's own flops, counted as at_mean_arrival counts them
    set flop_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        lappend flop_pins $pin
    }
    set candidates [concat [get_pins -of_objects [get_cells clkbuf_*] -filter "direction == output"] $flop_pins]

    # The banks' flops behind their clock pins
    set file [open $::env(BANK_VIEWS)/sf_bank_$corner.arrival]
    lassign [lsearch -inline -index 0 [split [read $file] \n] $clock] -> bank_flops bank_mean
    close $file
    set banks [get_cells -quiet -filter "ref_name == sf_bank" *]
    set best ""
    set worst {}
    foreach scene $scenes {
        set arrivals {}
        foreach pin $candidates { dict set arrivals $pin [scene_arrival $clock $pin $scene] }
        set sum 0.0
        foreach pin $flop_pins {
            set arrival [dict get $arrivals $pin]
            if {$arrival eq ""} { error "whole_block_arrival: no $clock at [get_full_name $pin] in $scene" }
            set sum [expr {$sum + $arrival}]
        }
        set count [llength $flop_pins]
        foreach bank $banks {
            set arrival [scene_arrival $clock [get_pins [get_full_name $bank]/clk] $scene]
            if {$arrival eq ""} { error "whole_block_arrival: no $clock at [get_full_name $bank]/clk in $scene" }
            set sum [expr {$sum + $bank_flops * ($arrival + $bank_mean)}]
            incr count $bank_flops
        }
        set mean [expr {$sum / $count}]
        puts [format "repair: %s whole-block mean arrival %.1f ps in %s, %d flops" $clock $mean $scene $count]

        # Nearest pin of the tree's buffers and the spine's flops
        dict for {pin arrival} $arrivals {
            if {$arrival eq ""} continue
            set off [expr {abs($arrival - $mean)}]
            if {[dict exists $worst $pin]} { set off [expr {max($off, [dict get $worst $pin])}] }
            dict set worst $pin $off
        }
    }
    dict for {pin off} $worst {
        if {$best eq "" || $off < $best_off} { lassign [list $pin $off] best best_off }
    }
    if {$best eq ""} { error "whole_block_arrival: no pin of $clock near the mean" }
    puts [format "repair: %s %s port reference %s, off by %.1f ps at %s" $clock $side [get_full_name $best] $best_off \
        $corner]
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
