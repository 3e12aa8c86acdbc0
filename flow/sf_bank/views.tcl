source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]

# One corner per session, so that no other corner's delays leak into this view.
read_db $::env(OUT_DIR)/placed.odb
read_checked_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set views $::env(OUT_DIR)/views
file mkdir $views
write_timing_model -library_name sf_bank_$corner -cell_name sf_bank $views/sf_bank_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/sf_bank.lef
}
