source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(OUT_DIR)/$::env(STAGE).odb

# The RTL ties scan_out low and the layout stitches it, so the equivalence proof compares the netlist
# without those outputs. Their nets stay, as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST)
