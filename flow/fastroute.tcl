set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Routing here is bound by the channel mouths and the spine, not by detailed routing time.
# The split that speeds detailed routing on flat blocks (0.65 on Metal2, 0.5 on Metal3, 0.15
# above) took those capacities and left about a quarter more overflow at global route than
# one flat reduction.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

