# Partition settings that check_floorplan.py must refuse: signal routing up
# to M7, no keep-out around the SRAMs and a utilization target of 70%
export MUB_UTILIZATION = 0.70
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export MAX_ROUTING_LAYER = M7
