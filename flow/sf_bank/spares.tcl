source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(OUT_DIR)/stitched.odb

# SERVED LOGIC
# Groups of control registers, each with its clusters and their flops' clocks. Stored rows, prefixes, queue
# entries and outgoing flits are data, which a change of function rarely rewires. The pipeline gets three
# clusters, one of them for the C and U registers in the compare channel, whose set and index compares are the
# likeliest interlock changes.
set served_groups {
    pipeline {{^u_pipe\.} {^u_way_select\.}}                   3 {clk clk}
    prefix   {{^u_prefix_table\.}}                             2 {clk clk}
    walker   {{^u_walker\.}}                                   1 {clk clk}
    queues   {{^u_queue\.} {^u_rsp_queue\.} {^u_binv_queue\.}} 2 {clk clk}
}
set excluded_patterns {
    {\.g_entry\[[0-9]+\]\.entry_q} {^u_prefix_table\.g_entry\[[0-9]+\]\.prefix_q} {^u_pipe\.u_(tag|presence)_row}
    {^u_walker\.row_} {^u_(binv|rsp)_queue\.(binv|rsp)_data} {^u_pipe\.u_response}
}

# CLUSTERS
# Every served register within 25 um of a spare gate and of a spare flop. None stands within 4 um of an SRAM, so
# the rows by the macro pins keep their room for the compare logic.
set macro_keepout 4.0
set reach_limit 25.0
source [file join [file dirname [info script]] .. spares.tcl]
write_planned $spare_insts

write_db $::env(OUT_DIR)/spares.odb
write_def $::env(OUT_DIR)/spares.def
