source [file join [file dirname [info script]] $::env(LEVEL) libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]

# HAND-OFF CONSTRAINTS
# Each mode's constraints as the final layout reads them at the grade in SF_GRADE, with the port references
# resolved on the routed tree, written as plain SDC for the chip.
set level $::env(LEVEL)
read_db $::env(FINAL)/$level.odb
read_scenes_after_tree [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    read_spef $::env(FINAL)/$::env(LEVEL).spef
}
foreach mode {func shift} { write_sdc -mode $mode $::env(OUTPUT).$mode.sdc }
