source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

read_db $::env(RESULTS)/floorplan.odb

# SCAN FLOPS
scan_swap scan_en

# CHECKPOINT
write_db $::env(RESULTS)/scan.odb
write_def $::env(RESULTS)/scan.def
