# Global routing layers for the router

# ease Metal2 and Metal3
# The pins crowd Metal2, and the upper layers can take nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
