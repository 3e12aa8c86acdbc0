source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]

# PHYSICAL VIEWS
read_physical_views $::env(BANK_LEF)

# NETLIST
read_verilog $::env(NETLIST)
link_design snoop_filter
read_checked_sdc $::env(SDC_FUNC)

# GRID
# Bank corners sit on 2.16 um in y, the common pitch of rows and M4 tracks, so that the banks' edge pins land on
# the top's M4 tracks. In x they sit on 0.432 um, the common pitch of sites and M5 tracks.
set y_grid 2.16
set x_grid 0.432

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# BANK OUTLINE
# The die below is built on the bank's frozen outline, so an abstract of another size stops the stage.
set bank_master [[ord::get_db] findMaster sf_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
if {[$bank_master getWidth] != [ord::microns_to_dbu 87.534] || [$bank_master getHeight] != [ord::microns_to_dbu 99.630]} {
    error [format "floorplan: the bank abstract is %.3f x %.3f um, not the frozen 87.534 x 99.630 um" $bank_width $bank_height]
}

# SIZES
# The spine is 31 um wide, not 25: at its foot every bus of the upper bank rows and the spine's own nets pass
# between the two bank columns, and at 25 um global routing overflowed there.
set right_column [snap_up [expr {$bank_width + 31.0}] $x_grid]   ;# west edge of the right bank column
set spine_left $bank_width
set spine_right $right_column
set row_pitch [snap_up [expr {$bank_height + 4.0}] $y_grid]     ;# bank rows with a 4 um channel or a little more
set foot_height [snap_up 44.0 $y_grid]                           ;# foot band under the bank rows

# DIE
# Frozen with the RTL. The bank columns are flush with the west and east edges and the top bank row with the north
# edge, and the checks below hold the placement to that.
set die_width 206.334
set die_height 456.030

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# BANKS
# Bank 2r is placed R0 on the left and bank 2r+1 MY on the right, row r counted from the foot, so that both face
# the spine with their ports.
set banks [get_cells -filter "ref_name == sf_bank" *]
if {[llength $banks] != 8} { error "expected 8 sf_bank instances, found [llength $banks]" }
foreach bank $banks {
    set name [get_full_name $bank]
    if {![regexp {^u_bank([0-7])$} $name -> index]} { error "unexpected bank instance $name" }
    set y [expr {$foot_height + ($index / 2) * $row_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list 0 $y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $right_column $y] -orientation MY
    }
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# The row halo over the channels is half a channel, so that no short row is left between two bank rows, where
# no tap could go.
set halo_x 2.16
set halo_y [snap_up [expr {($row_pitch - $bank_height) / 2}] 0.27]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# PORTS
# All ports but the ring sit on the south edge, centred under the spine. The ring enters and leaves at the north
# end of the spine.
set ring_names [lmap port [get_ports ring_*] { get_full_name $port }]
set south_names {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $ring_names} { lappend south_names $name }
}
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set south_length [expr {max($spine_right - $spine_left, 0.2 * [llength $south_names])}]   ;# 0.2 um a port on M3 and M5
set south_region [format "bottom:%.3f-%.3f" [expr {$spine_centre - $south_length / 2}] [expr {$spine_centre + $south_length / 2}]]
set north_region [format "top:%.3f-%.3f" [expr {$spine_left + $halo_x}] [expr {$spine_right - $halo_x}]]
set_io_pin_constraint -pin_names $south_names -region $south_region
set_io_pin_constraint -pin_names $ring_names -region $north_region

# The M5 straps of the foot and the spine, a VDD and VSS pair every 4.32 um from 1.08 um (pdn.tcl), end on the
# south and north edges with vias down to the rail there, and the router cannot reach a pin within their
# end-of-line keep-out. The slots beside each pair are left out.
set beside_straps {}
for {set x 1.02} {$x < $die_width} {set x [expr {$x + 4.32}]} {
    foreach edge {bottom top} {
        lappend beside_straps -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $x - 0.3)}] [expr {$x + 0.612}]]
    }
}

# Pins stand at least 0.25 um apart, because the pin placer otherwise packs them a track apart beside their
# logic, and the rows under them overflowed in global routing.
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.25 {*}$beside_straps

# Cells crowd the rows under the south ports, and M2 there overflowed in global routing. The first eight rows
# under the port span are a soft blockage: global placement keeps out of them, and the port buffers and
# legalization may still use them.
set port_strip [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu [expr {$spine_centre - $south_length / 2}]] 0 \
    [ord::microns_to_dbu [expr {$spine_centre + $south_length / 2}]] [ord::microns_to_dbu 2.16]]
$port_strip setSoft

# CHECKS
# The banks must fill the die from edge to edge, so that the spine, the channels and the foot keep their widths.
set block [ord::get_db_block]
set die [$block getDieArea]
set east 0
set north 0
foreach bank $banks {
    set box [[$block findInst [get_full_name $bank]] getBBox]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
}
if {$east != [$die xMax] || $north != [$die yMax]} {
    error [format "floorplan: the banks reach %.3f x %.3f um, not the edges of the %.3f x %.3f um die" \
        [ord::dbu_to_microns $east] [ord::dbu_to_microns $north] $die_width $die_height]
}

# Every signal pin of a bank must face the spine.
foreach bank $banks {
    set inst [$block findInst [get_full_name $bank]]
    set box [$inst getBBox]
    set spine_edge [expr {[$box xMin] == 0 ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        if {min(abs([$pin_box xMin] - $spine_edge), abs([$pin_box xMax] - $spine_edge)) > [ord::microns_to_dbu 1.0]} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] does not face the spine"
        }
    }
}
puts [format "floorplan: die %.3f x %.3f um, banks %.3f x %.3f um, spine %.3f um, channels %.3f um, foot %.3f um" \
    $die_width $die_height $bank_width $bank_height [expr {$spine_right - $spine_left}] [expr {$row_pitch - $bank_height}] $foot_height]

# CHECKPOINT
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
