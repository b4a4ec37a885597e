# Global routing layers for placement

# route signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# reserve a third of the tracks
# The placer reads this value too, so it stays moderate here. The router's
# per-layer values are set in global_route_layers.tcl.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
