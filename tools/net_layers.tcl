# Routing layers of single nets, by the router's own setting, which its
# global and detailed routes keep to; used by the metal-only change
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
