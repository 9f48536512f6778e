set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by pin access, so it gets the largest share held back. Metal3 keeps more of
# its tracks than in the partition, because every bus between the merger and the block builder
# crosses the strip east and west on Metal3 and Metal5 alone.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
