# routing layers of single nets, which the router keeps as far as it can
proc keep_nets_on_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}
