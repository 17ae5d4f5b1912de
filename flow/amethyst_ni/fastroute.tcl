# Global routing layers and their reserve

# The links of the south leg run in the corridor on M2, M4 and M6 and those of the west leg on M7
# over the tiles. The stock reserve of a quarter of every layer leaves those edges short, so the
# upper layers keep less of it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets on M4 to M7
# With the clock free to use M2 and M3, the estimate after global routing put 50 ps more on each
# trunk to the corner's gated registers than the routed and extracted tree has. Hold repair after
# global routing then buffered paths into those registers and out to the core ports that had 60 to
# 180 ps of hold slack, and those buffers cost the output paths their setup. From M4 up the
# estimate stays within about 20 ps of the routed tree. From M5 up it is closer still, but every
# leaf then climbs to M5 and the routed top's own registers spread over 85 ps.
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
