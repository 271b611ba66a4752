# Global routing layers and capacities
# Metal2 is derated most, since crowding it slows detailed routing most.
# The horizontal layers keep more room, because the stimulus band under the
# stimulus row overflowed on them at 0.5 on Metal3 and 0.15 on Metal5.
# Metal4 and Metal5 are mostly free, because the macros block Metal1 to
# Metal4 and the grid takes part of Metal5. The clock tree's nets go there,
# at a third of Metal2's resistance: on a trial on route-12's placement the
# registers' mean clock arrival at slow fell from 1.72 to 1.61 ns on the
# global routes.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
