# The top's cells are sparse except in dump distribution at the band's west
# end, where the slices' dump and NCO buses meet. Horizontal capacity there
# is the limit, so Metal3 keeps more of its tracks than in the slice.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
