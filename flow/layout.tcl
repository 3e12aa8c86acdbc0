# FINAL RESULTS
# The database, DEF, netlist and each mode's constraints as PREFIX.odb, .def, .v and .MODE.sdc, written before
# extraction, which drops the router's patches
proc write_final {prefix} {
    write_db $prefix.odb
    write_def $prefix.def
    write_verilog $prefix.v
    foreach mode {func shift} { write_sdc -mode $mode $prefix.$mode.sdc }
}

# The kit has one set of extraction rules, so every scene reads the same parasitics, each by its own name.
proc extract_final {prefix} {
    signoff_parasitics $prefix
    stage_reports $prefix
}

# SIGN-OFF PARASITICS
# The router's own extraction finds about 13% more wire capacitance than sign-off's extractor, which left hold at
# FF up to 9 ps better at the top than sign-off reads it. The layout therefore goes to OpenROAD's extractor as
# DEF, with this database's via resistances (the kit's), as sign-off does, and every scene reads its SPEF.
# PREFIX gets the .def, .spef and the extractor's script and log.
proc signoff_parasitics {prefix} {
    global platform
    write_def $prefix.def
    set script [open $prefix.extract.tcl w]
    puts $script "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    foreach vt {R L SL} { puts $script "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" }
    foreach lef [macro_lefs] { puts $script "read_lef $lef" }
    puts $script "read_def $prefix.def"
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        puts $script "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $script "write_spef $prefix.spef"
    close $script
    file delete $prefix.spef
    exec openroad -no_splash -no_init -threads 4 -exit $prefix.extract.tcl >& $prefix.extract.log
    read_final_parasitics $prefix.spef
}

# Every scene reads the parasitics, and the constraints are read again with them
proc read_final_parasitics {spef} {
    foreach scene [get_scenes] { read_spef -corner [$scene name] $spef }
    set ::parasitics_read 1

    # The port budgets count from the registers' mean clock arrival, which sign-off takes on these wires. The
    # constraints are read again for it, and the parasitics once more for the loads that they set.
    set constraints [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
    dict for {mode file} $constraints { read_checked_sdc $file $mode }
    foreach mode [lreverse [dict keys $constraints]] {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach scene [get_scenes] { read_spef -corner [$scene name] $spef }
}

# The abstracts of the blocks placed in the design: the bank's (BANK_LEF) at the top, the kit's SRAMs in the bank
proc macro_lefs {} {
    global platform
    set used {}
    set lefs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { dict set used [$master getName] 1 }
    }
    foreach name [dict keys $used] {
        set lef [expr {$name eq "sf_bank" ? $::env(BANK_LEF) : "$platform/lef/$name.lef"}]
        if {![file exists $lef]} { error "parasitics: no abstract of $name at $lef" }
        lappend lefs $lef
    }
    return $lefs
}
