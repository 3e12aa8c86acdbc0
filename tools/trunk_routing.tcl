# TRUNK LAYERS
# Keeps the nets on the given layers in global and detailed routing and through later repairs.
proc keep_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# TRUNK FIRST
# The options of detailed_route that route the nets before all others and let them give way last.
proc first_nets_options {nets} {
    return [list -first_nets $nets]
}
