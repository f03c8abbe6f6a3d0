# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each adjustment is the share of a layer's tracks that the detailed router could not use.
# scripts/track_fill.py read the layout routed with a cut of 0.2 on Metal2 and Metal3 and the
# rail stacks at the parent-table SRAMs left out, on which global routing ended 1 track over:
# the detailed router routed it clean with at most 14 of the 15 Metal2 tracks and 16 of the
# 17 Metal3 tracks taken on any gcell edge inside the cell rows (93 and 94%), and with every
# track of both layers taken on edges outside them, in the SRAM halos, where no cell pins are.
# The cut of 0.2 (80%) overstated the loss, and the track over it lay in a halo. The router
# has no cut per region that fits this: cuts set over the cell rows alone took far more than
# asked and changed Metal4's capacity too, so both layers get 0.1, the loss measured in the rows. Metal4 was filled to
# its track count in the rows (wires between the tracks); Metal5 was never crowded and keeps
# 0.15.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
