source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner per session, so that no other corner's delays leak into this view. The parasitics are the
# routed layout's, and the clocks are propagated through the tree, whose latency the top balances against.
read_db $::env(OUT_DIR)/final/sf_bank.odb
read_spef $::env(OUT_DIR)/final/sf_bank.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set views $::env(OUT_DIR)/views
file mkdir $views
write_timing_model -library_name sf_bank_$corner -cell_name sf_bank $views/sf_bank_$corner.lib
report_clock_latency -digits 1

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sf_bank.lef
}
