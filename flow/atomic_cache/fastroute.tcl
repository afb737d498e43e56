# Top global routing resources

# Keep back a share of each layer's tracks for what global routing does not see
# M2 and M3 carry the cells' pin access and the rails' vias, M4 and M5 the pins of the south
# edge and of the banks. M6 and M7 hold neither, and their straps are blockages of their own.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
