# Global routing layers and capacities
# Metal2 and Metal3 are derated most, since crowding them slows detailed
# routing most. Metal4 and Metal5 are mostly free, because the macros block
# Metal1 to Metal4 and the grid takes part of Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
