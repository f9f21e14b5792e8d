# dac_channel global routing resources

# keep a fifth of the tracks for the detailed router
# With the platform's quarter, one track too many stayed on one or two gcell edges (the trim port's end
# of the south band, the residual's copies) while every layer was a third used, and the detailed
# router had closed each such layout in a few passes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
