# Global routing layers and capacities of the top

# A quarter off every layer. M7 at full capacity changed nothing (1,803
# overflowed edges either way), because the router gives M7 no capacity over
# the partitions, so the AXI pins there reach the channel sideways whatever
# M7 is set to.
set_routing_layers -signal $::env(MUB_ROUTING_LAYERS)

# Clock nets on M4 to M7
# On every layer the router took the branch from the trunk to bus stage 1's
# clock gate, 52 um long, partly on M2 and M3, and its delay at FF grew from
# 110 ps estimated on M5 to 236 ps, which cost the stage 1 registers over
# 100 ps of hold against their input ports.
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment $::env(MUB_ROUTING_LAYERS) 0.25

# Wire capacitance as sign-off extracts it
# Against sign-off's extraction of the previous routed top, the platform's
# values read M7 at 0.147 fF/um where routed M7 nets came to 0.18 to 0.20,
# and M5 a little low; resistance matched or was higher. With the values
# below, the router's wires of that top read setup at SS within 0.1 ps of
# the extraction, against 13 ps optimistic before (doc/plan.rst).
# M2 to M4 keep the platform's values, and are listed for the clock tree
# stage, which scales every layer for its clock estimate.
set ::layer_rc {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.90E-01
  M6 1.18619E-02 1.80E-01
  M7 1.25311E-02 1.96E-01
}
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Dense buses pick up more coupling than any per-layer value gives. Slew is
# repaired here with a margin, so that the bank read data and the partition
# return buses leave global routing under the limit on their routed wires.
set ::env(SLEW_MARGIN) 16
