set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(BANK_LEF)
read_def $::env(HELD_DEF)
set_thread_count $::env(THREADS)

# ROUTING OF THE CHANGED NETS
# Every other net is special wiring here, so the router sees it as fixed metal and leaves it as it is.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] -output_drc $::env(ROUTED_DEF).drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
