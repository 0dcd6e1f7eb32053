# M1 is below the lowest routing layer of the slice (M2).
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M5
