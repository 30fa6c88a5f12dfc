# Global routing layers and capacities of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25

# M7 at full capacity. It carries only the AXI and APB pins, one a track over
# the strap-free band, straight down to the spine, and a quarter off made
# the router turn 100 of them sideways into the blocked partition edge.
set_global_routing_layer_adjustment M7 0
