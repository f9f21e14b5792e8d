# dac_backend global routing resources

# keep a quarter of the tracks for the detailed router, less on M2 and M6
# Over the SRAMs' pin edges only M6 runs east to west, and beside them M2 carries the pins' escapes;
# with a quarter kept there, one track too many stayed on a few gcell edges while every layer was
# under 10% used.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
