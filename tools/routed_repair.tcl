# REPAIR ON ROUTED WIRES
# Setup, hold and the limits on the router's own extraction, with the nets that change routed again on the
# signal layers from M2 to TOP_LAYER. Margins are in ps.
proc routed_repair {setup_margin hold_margin top_layer} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# OWN EXTRACTION
# The script runs on the router's own extraction, inside a trial that is taken back afterwards, so that the
# design keeps its wiring and the parasitics read before.
proc with_own_extraction {script} {
    global platform
    begin_trial
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    catch {uplevel 1 $script} result options
    end_trial -undo
    return -options $options $result
}

# ROUTER CHECKS
# Wiring faults by metal alone, and the detailed router's violations where it ran in this session, else an
# empty count
proc router_checks {} {
    set wiring [check_wiring]
    set violations [expr {[drt::has_run] ? [drt::detailed_route_num_drvs] : ""}]
    return [list $wiring $violations]
}
