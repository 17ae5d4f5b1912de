# Global routing layers and their reserve

# The links of the south leg run in the corridor on M2, M4 and M6 and those of the west leg on M7
# over the tiles. The stock reserve of a quarter of every layer leaves those edges short, so the
# upper layers keep less of it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
