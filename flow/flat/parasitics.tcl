source [file join [file dirname [info script]] design.tcl]

# LATEST DATABASE
set level $::env(LEVEL)
set results [level_folder $level]
set stage [lsearch -inline -glob [lmap name {routed cts placed} { expr {[file exists $results/$name.odb] ? $name : ""} }] ?*]
if {$stage eq ""} { error "parasitics: $level has no routed, cts or placed database in $results" }
if {$level eq "snoop_filter"} { read_liberty $::env(BANK_VIEWS)/sf_bank_$corner.lib }
read_db $results/$stage.odb

# NETLIST AND PARASITICS
# Extracted with the kit's rules where the level is routed, else estimated from placement as the flows do.
set own $::env(FLAT)/$level/$level
write_verilog $own.v
if {$stage eq "routed"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $own.spef
    set origin "routed database, extracted for this check"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $own.spef
    set origin "$stage database, wires estimated from placement"
}
set file [open $own.origin w]
puts $file $origin
close $file
puts "parasitics: $level from its $origin"
