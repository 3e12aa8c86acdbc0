source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

read_db $::env(OUT_DIR)/global.odb

# SCAN CHAINS
# Four chains, all on clk, stitched by place after the first global placement
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chains [list clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $chains {*first_stage*}

write_db $::env(OUT_DIR)/stitched.odb
write_def $::env(OUT_DIR)/stitched.def
