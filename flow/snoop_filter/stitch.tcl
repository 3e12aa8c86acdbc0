source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

read_db $::env(RESULTS)/global.odb

# SCAN CHAINS
# Chain 4 takes the spine's clk flops and chain 5 its ring_clk flops. Chains 0 to 3 run through the banks
# in the netlist already. No chain ends on a synchronizer's first stage.
scan_stitch [list {clk scan_in[4] scan_out[4]} {ring_clk scan_in[5] scan_out[5]}] {*first_stage*}

# CHECKPOINT
write_db $::env(RESULTS)/stitched.odb
write_def $::env(RESULTS)/stitched.def
