# Global routing resources
# Metal2 and Metal3 carry the cell pin access, so they are derated most. This
# keeps global routing off a crowded Metal2, which slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
