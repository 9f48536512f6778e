# The placer reads these too, so they are set only here, ahead of global routing.
# Metal2 and Metal4 are the only upright layers in the side margins, which carry every wire from
# one band to the next, and about 300 nets cross sram B0. They keep their full capacity, because a
# reduction of 0.15 on Metal2 already overflows there.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
