# Global routing layers and capacities of the top

# A quarter off every layer. M7 at full capacity changed nothing (1,803
# overflowed edges either way), because the router gives M7 no capacity over
# the partitions, so the AXI pins there reach the channel sideways whatever
# M7 is set to.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets on M4 to M7
# On every layer the router took the branch from the trunk to bus stage 1's
# clock gate, 52 um long, partly on M2 and M3, and its delay at FF grew from
# 110 ps estimated on M5 to 236 ps, which cost the stage 1 registers over
# 100 ps of hold against their input ports.
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
