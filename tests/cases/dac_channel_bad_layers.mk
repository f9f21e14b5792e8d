# dac_channel layout settings with the partition routed one layer too high, a bad input for the floorplan check
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
