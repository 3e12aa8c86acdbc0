source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

read_verilog $::env(NETLIST)
link_design sf_bank
read_checked_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACROS BY NAME
# The base bank holds its row in two 256x64 tag SRAMs and a 256x128 presence SRAM, the derivative W256 in one
# 256x256 SRAM. The level's SRAM_MACROS says which, and the instances are found in the netlist.
proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${name}.*" [$inst getName]]} { return $inst }
    }
    error "floorplan: no macro under $name"
}
set single_row [expr {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) eq "fakeram7_256x256"}]
if {$single_row} {
    set row [find_macro u_row]
    set macros [list $row]
    set stack_gap 0.0
    set stack_height [expr {[[$row getMaster] getHeight] / double($dbu)}]
} else {
    set tag_hi [find_macro u_tag_hi]
    set tag_lo [find_macro u_tag_lo]
    set presence [find_macro u_presence]
    set macros [list $tag_hi $tag_lo $presence]

    set tag_height [expr {[[$tag_hi getMaster] getHeight] / double($dbu)}]
    set tag_width [expr {[[$tag_hi getMaster] getWidth] / double($dbu)}]

    # The tag SRAMs stand six M4 tracks apart. Flush, the lowest pin of u_tag_lo (rd_out[0], 0.048 um above its
    # edge) leaves the router no legal way in past the obstruction of u_tag_hi.
    set stack_gap 0.288
    set stack_height [expr {2 * $tag_height + $stack_gap}]
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != [llength $macros]} { error "floorplan: $macro_count macros in the netlist, [llength $macros] planned" }

# OUTLINE
# Frozen with the RTL: 1,621 sites by 369 rows.
set width 87.534
set height 99.630

# Cells and macros may fill 56% of the core, and half a point more for growth within the row and site grid. A
# netlist over that needs a new outline, so the stage stops here.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / ($width * $height)}]
puts "floorplan: cells and macros [format %.1f $cell_area] um2, outline [format %.3f $width] x [format %.3f $height] um,\
    utilization [format %.2f [expr {100 * $utilization}]]%"
if {$utilization > 0.565} {
    error "floorplan: cells and macros of [format %.1f $cell_area] um2 fill [format %.2f [expr {100 * $utilization}]]%\
        of the [format %.3f $width] x [format %.3f $height] um outline, over 56.5%; the netlist no longer fits"
}

# The strip above the SRAMs must hold rows of at least 14 um past the keep-out, or they get no taps.
set halo 1.08
if {$height < $stack_height + $halo + 14.0} {
    error "floorplan: [format %.3f $height] um leaves less than 14 um of rows above the SRAMs"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# The block routes on M1 to M5. M1 holds the cell pins and rails, so signal wires start on M2.
set_routing_layers -signal M2-M5 -clock M4-M5

# MACRO PLACEMENT
# The SRAMs are mirrored where needed so that their pins, which the kit puts on the west edge, face the compare
# logic and the port edge. Macros stand on multiples of 0.048 um so that their M4 pins fall on the M4 tracks.
# The derivative's one SRAM stands flush in the south-west corner with its pin edge east, where the base bank
# has its tag stack, and the logic fills the 53 um east of it.
if {$single_row} {
    place_macro -macro_name [$row getName] -location {0 0} -orientation MY
} else {
    set channel 20.0
    set presence_x [expr {ceil(($tag_width + $channel) / 0.432) * 0.432}]

    place_macro -macro_name [$tag_hi getName] -location {0 0} -orientation MY
    place_macro -macro_name [$tag_lo getName] -location [list 0 [expr {$tag_height + $stack_gap}]] -orientation MY
    place_macro -macro_name [$presence getName] -location [list $presence_x 0] -orientation R0
}
foreach macro $macros { $macro setPlacementStatus FIRM }

# KEEP-OUTS
# A 1.08 um ring around each macro holds no cells, so its pins keep room for vias and hold buffers stay clear
# of the macro edge. The same ring cuts the rows.
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max(0, [$box xMin] - round($halo * $dbu))}]
    set y0 [expr {max(0, [$box yMin] - round($halo * $dbu))}]
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo * $dbu)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Every port sits on the east edge, which faces the spine, on M4. Interfaces run from north to south in
# the order of the pipeline: requests in, responses and back-invalidations out, then status, clock and
# reset, and scan.
set interfaces [list \
    [list req_valid req_data* req_credit] \
    [list rsp_valid rsp_data* rsp_credit] \
    [list binv_valid binv_data* binv_credit] \
    [list clear_done events*] \
    [list clk rst_n] \
    [list scan_en scan_in* scan_out*]]
set ordered {}
foreach interface $interfaces {
    set group {}
    foreach pattern $interface {
        set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        if {![llength $ports]} { error "floorplan: no port matches $pattern" }
        lappend group {*}$ports
    }
    lappend ordered $group
}
set pin_count [llength [concat {*}$ordered]]
if {$pin_count != [llength [get_ports *]]} { error "floorplan: [expr {[llength [get_ports *]] - $pin_count}] ports belong to no interface" }

set track 0.048
set margin 4.0
set slots [expr {$pin_count + 4 * ([llength $ordered] - 1)}]
set pitch [expr {floor(($height - 2 * $margin) / $slots / $track) * $track}]
set y [expr {floor(($height - $margin) / $track) * $track + 0.012}]
foreach group $ordered {
    foreach port $group {
        place_pin -pin_name $port -layer M4 -location [list [expr {$width - 0.1}] $y] -pin_size {0.2 0.024}
        set y [expr {$y - $pitch}]
    }
    set y [expr {$y - 4 * $pitch}]
}

# CHECKS
# Each macro must lie inside the die and clear of the others.
set boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > round($width * $dbu) || [$box yMax] > round($height * $dbu)} {
        error "floorplan: [$macro getName] lies outside the die"
    }
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "floorplan: [$macro getName] overlaps another macro"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
