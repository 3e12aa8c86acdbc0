# BANK BUS REPEATERS
# Each net between one bank pin and one cell of the spine or foot gets a repeater beside its driver and then one
# every SPACING um along its way: down the spine's edge beside the bank, then across the foot. The repeaters and
# the segments between them and into a bank are held (dont_touch); the short ones at either end, beside a cell,
# stay free for hold repair. They are held because repairs alone put a repeater every 60 to 75 um on these
# nets whatever their slack, and the spine could not route the jogs to them. The layers stay free: kept to M6 and
# M7, the held segments overflowed global routing far more than with the router's own choice.
proc plan_bus_repeaters {spacing cell} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set banks {}
    foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend banks $inst } }
    set foot_top [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
    set spine_left [tcl::mathfunc::max {*}[lmap bank $banks { expr {[[$bank getBBox] xMin] == [$die xMin] ? [[$bank getBBox] xMax] : [$die xMin]} }]]
    set spine_right [tcl::mathfunc::min {*}[lmap bank $banks { expr {[[$bank getBBox] xMin] > [$die xMin] ? [[$bank getBBox] xMin] : [$die xMax]} }]]
    set margin [expr {$dbu}]

    set nets {}
    foreach bank $banks {
        foreach pin [$bank getITerms] {
            if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
            set net [$pin getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
            set other [lsearch -inline -not -exact [$net getITerms] $pin]
            if {[[[$other getInst] getMaster] isBlock]} continue
            lappend nets [list $net $pin $other $bank]
        }
    }

    set held {}
    set planted {}
    set repeaters 0
    set lanes 0
    foreach entry $nets {
        lassign $entry net bank_pin cell_pin bank
        lassign [$bank_pin getAvgXY] found bank_x bank_y
        set cell_box [[$cell_pin getInst] getBBox]
        set cell_x [$cell_box xCenter]
        set cell_y [$cell_box yCenter]

        # The way, as corners: the bank pin, a lane in the half of the spine beside it, the foot cell; from the
        # driver on. Eight lanes spread the repeaters and the turns into the foot over that half.
        set lane [expr {$margin + ($lanes % 8) * ($spine_right - $spine_left) / 20}]
        set edge_x [expr {$bank_x < ($spine_left + $spine_right) / 2 ? $spine_left + $lane : $spine_right - $lane}]
        incr lanes
        set way [list [list $edge_x $bank_y] [list $edge_x [expr {min($bank_y, max($cell_y, $foot_top - $margin))}]] [list $cell_x $cell_y]]
        set bank_drives [$bank_pin isOutputSignal]
        if {!$bank_drives} { set way [lreverse $way] }

        # Points every SPACING um along the way, none in the last quarter of a spacing, and one beside the driver:
        # the banks' outputs are weak, and a cell of the foot would else drive the first spacing alone.
        set total 0.0
        for {set i 1} {$i < [llength $way]} {incr i} {
            lassign [lindex $way [expr {$i - 1}]] x1 y1
            lassign [lindex $way $i] x2 y2
            set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set points [list [lindex $way 0]]
        set run 0.0
        set next [expr {$spacing * $dbu}]
        for {set i 1} {$i < [llength $way]} {incr i} {
            lassign [lindex $way [expr {$i - 1}]] x1 y1
            lassign [lindex $way $i] x2 y2
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            while {$next <= $run + $length && $next < $total - $spacing * $dbu / 4} {
                set share [expr {($next - $run) / double($length)}]
                lappend points [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
                set next [expr {$next + $spacing * $dbu}]
            }
            set run [expr {$run + $length}]
        }

        # A buffer goes in after the driver of the net at the bank pin and takes over its loads. Into a bank the
        # chain is therefore built from the driver on, out of a bank from the far end back.
        set bank_pin_name [[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName]
        set name [string map {/ _ [ _ ] _} $bank_pin_name]
        if {$bank_drives} { set points [lreverse $points] }
        set buffers {}
        foreach point $points {
            lassign $point x y
            set buffer [insert_buffer -net [get_nets -of_objects [get_pins $bank_pin_name]] -buffer_cell $cell \
                -buffer_name bus_${name}_ -net_name bus_${name}_ \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
            lappend buffers [$block findInst [get_full_name $buffer]]
            lappend planted [lindex $buffers end]
            incr repeaters
        }
        if {$bank_drives} { set buffers [lrange $buffers 1 end] }
        foreach buffer $buffers { lappend held [[$buffer findITerm Y] getNet] }
    }

    foreach segment $held { $segment setDoNotTouch 1 }
    foreach buffer $planted { $buffer setDoNotTouch 1 }
    puts "bank buses: [llength $nets] nets, $repeaters repeaters every $spacing um, [llength $held] held segments"
}
