# Global routing layers and capacities of the top

# A quarter off every layer. M7 at full capacity changed nothing (1,803
# overflowed edges either way), because the router gives M7 no capacity over
# the partitions, so the AXI pins there reach the channel sideways whatever
# M7 is set to.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
