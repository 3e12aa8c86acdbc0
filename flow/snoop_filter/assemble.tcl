source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]
source [file join [file dirname [info script]] .. layout.tcl]

# BASE LAYOUT WITH THE DERIVATIVE BANKS
# The base top's final DEF, read against the derivative bank's abstract, which names the same macro with the same
# outline, pins and supply straps. Nothing of the top is placed, routed or repaired here.
read_physical_views $::env(BANK_LEF)
read_def $::env(BASE_FINAL)/snoop_filter.def
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# SUPPLIES
check_supply_pins final

# RESULTS
# The database and DEF. The DEF must come back byte for byte as the base one. The netlist, the parasitics of
# the top's wires and the constraints are the base top's files, which make copies beside them.
set final $::env(RESULTS)/final
file mkdir $final
write_db $final/snoop_filter.odb
write_def $final/snoop_filter.def
if {[catch {exec cmp $final/snoop_filter.def $::env(BASE_FINAL)/snoop_filter.def} message]} {
    error "assemble: the DEF differs from the base top's: $message"
}
puts "assemble: DEF equal to $::env(BASE_FINAL)/snoop_filter.def"

# TIMING WITH THE DERIVATIVE BANKS
read_final_parasitics $::env(BASE_FINAL)/snoop_filter.spef
stage_reports $final/snoop_filter
