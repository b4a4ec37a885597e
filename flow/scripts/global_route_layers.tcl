# Global routing layers for the router

# ease Metal2 and Metal3
# The pins crowd Metal2, and the upper layers can take nearly all their tracks.
# With the root clock gates the enabled flops carry their own muxes, and at
# 0.65 and 0.5 the reroute after the repair overflowed on Metal2 and Metal4
# over the lanes (3,036 tiles, each by one track).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# limit the wire length in the repair after global routing
source $::env(CHINOOK_ROOT)/flow/scripts/long_nets.tcl
