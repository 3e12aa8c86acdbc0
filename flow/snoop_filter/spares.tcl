source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS)/stitched.odb

# SERVED LOGIC
# Groups of control registers, each with its clusters and their flops' clocks. Each ring node has a cluster of
# its own with two flops on each clock, enough for a new synchronizer in either direction. The request
# crossbar's credit counters and arbiters, repeated for eight banks, get two clusters. Flits in buffers and
# registers, counter bits and the nodes' byte registers are data.
set served_groups {
    node0     {{^u_node0\.}}                                                     1 {clk clk ring_clk ring_clk}
    node1     {{^gen_pair\[1\]\.u_node\.} {^gen_pair\[1\]\.u_counters\.event_q}} 1 {clk clk ring_clk ring_clk}
    node2     {{^gen_pair\[2\]\.u_node\.} {^gen_pair\[2\]\.u_counters\.event_q}} 1 {clk clk ring_clk ring_clk}
    node3     {{^gen_pair\[3\]\.u_node\.} {^gen_pair\[3\]\.u_counters\.event_q}} 1 {clk clk ring_clk ring_clk}
    node4     {{^gen_pair\[4\]\.u_node\.} {^gen_pair\[4\]\.u_counters\.event_q}} 1 {clk clk ring_clk ring_clk}
    requests  {{^u_req_xbar\.}}                                                  2 {clk clk}
    responses {{^u_rsp_xbar\.}}                                                  2 {clk clk}
    binv      {{^u_binv_arb\.}}                                                  1 {clk clk}
    ingress   {{^gen_port\[[0-9]+\]\.u_ingress\.}}                               1 {clk clk}
    control   {{^u_reset\.} {^u_cfg_regs\.}}                                     1 {clk clk}
}
set excluded_patterns {
    {\.(skid|head)_q\[} {^u_req_xbar\.gen_bank} {\.gen_buffer} {^u_rsp_xbar\.gen_port} {^u_binv_arb\.out_flit_q}
    {^u_cfg_regs\.(u_counters|scratch_q)} {\.(hold|command|result_data|reply_data|out_data)_q\[}
}

# CLUSTERS
# Every served register within 40 um of a spare gate and of a spare flop. Two microns from the banks' edges
# keep the spine's bus channels clear.
set macro_keepout 2.0
set reach_limit 40.0
source [file join [file dirname [info script]] .. spares.tcl]

# REVISION
# Synthesis leaves one tie cell for each bit of the revision field. A tie cell of the other value goes beside
# it, with its output open, and both are fixed and untouchable, so that a later revision moves the bit's net
# from one to the other in metal.
set db [ord::get_db]
set revision_insts {}
for {set index 0} {$index < 8} {incr index} {
    set prefix "u_cfg_regs.u_revision.gen_bit\[$index\].u_bit."
    set tied {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend tied $inst }
    }
    if {[llength $tied] != 1 || ![string match TIE* [[[lindex $tied 0] getMaster] getName]]} {
        error "spares: revision bit $index has [llength $tied] cells, not one tie cell"
    }
    set tied [lindex $tied 0]
    set master [[$tied getMaster] getName]
    set other_master [string map {TIELO TIEHI TIEHI TIELO} $master]
    set other_name revision${index}_[expr {[string match TIELO* $master] ? "high" : "low"}]
    set other [odb::dbInst_create $block [$db findMaster $other_master] $other_name]
    lassign [$tied getLocation] x y
    set width [expr {[[$tied getMaster] getWidth] + [[$other getMaster] getWidth]}]
    lassign [free_slot $x $y $width] row left
    foreach inst [list $tied $other] {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
        lappend revision_insts $inst
    }
}
global_connect
puts "spares: revision bits in [llength $revision_insts] tie cells"
write_planned [concat $spare_insts $revision_insts]

write_db $::env(RESULTS)/spares.odb
write_def $::env(RESULTS)/spares.def
