# AFTER DETAILED ROUTING
# Antennas, fillers, then the router's own checks. The antenna report goes to the file given.
proc finish_routing {antenna_report} {

    # The kit's technology LEF states no antenna rule, so this must find nothing.
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas != 0} { error "route: $antennas antenna violations" }

    # Every gap in every row is filled, because the kit's DRC deck needs continuous wells and implants. Each
    # threshold has its own fillers, which match the implant beside them. Decap cells are left out, since their
    # metal can break spacing to wires that are already routed.
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
    check_placement -verbose

    set wiring [check_wiring]
    set violations [drt::detailed_route_num_drvs]
    puts "route: $violations router violations, $wiring wiring faults"
}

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
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $prefix.spef
    foreach scene [get_scenes] { read_spef -corner [$scene name] $prefix.spef }
    stage_reports $prefix
}
