source [file join [file dirname [info script]] .. snoop_filter libraries.tcl]

read_physical_views $::env(BANK_LEF)
read_def $::env(CHANGED_DEF)

# The kit's layer and via resistances, which the database of release 1.2 carries and extraction reads. The
# libraries are read first, since they set the units of resistance.
source $platform/setRC.tcl

# The spares and the revision's tie cells stay untouchable, as in release 1.2
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare\d+_|revision\d_high$|u_cfg_regs\.u_revision\.)} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr fixed
    }
}
write_db $::env(RESULTS)/eco.odb
puts "load: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $fixed untouchable spares and ties"
