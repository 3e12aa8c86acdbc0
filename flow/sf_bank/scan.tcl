source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

read_db $::env(OUT_DIR)/floorplan.odb

# SCAN FLOPS
scan_swap scan_en

write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def
