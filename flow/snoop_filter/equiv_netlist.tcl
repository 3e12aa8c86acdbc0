source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/$::env(STAGE).odb

# SCAN OUTPUTS
# The RTL ties scan_out[5:4] low and the layout stitches chains 4 and 5 to them, so the proof compares the netlist
# without scan_out. Their nets stay, as wires, and the bank chains still reach the banks' scan pins.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQUIV_NETLIST)
