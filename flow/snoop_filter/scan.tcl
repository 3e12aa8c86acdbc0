source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

read_db $::env(RESULTS)/1_floorplan.odb

# SCAN FLOPS
scan_swap scan_en

# CHECKPOINT
write_db $::env(RESULTS)/2_scan.odb
write_def $::env(RESULTS)/2_scan.def
