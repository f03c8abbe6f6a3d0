# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each adjustment is the share of a layer's tracks that the detailed router could not use on
# a routed layout. In the busiest gcells of the cell rows it routed clean with 68 to 92% of
# the Metal2 tracks and 81 to 91% of Metal3 taken, and filled Metal4 to its track count
# (wires between the tracks). Metal5 was never crowded there and keeps 0.15.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
