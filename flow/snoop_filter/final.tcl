source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]

read_db $::env(RESULTS)/eco.odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# SUPPLIES
check_supply_pins final

# RESULTS
set final $::env(RESULTS)/final
file mkdir $final
write_final $final/snoop_filter

# EXTRACTED TIMING
extract_final $final/snoop_filter
