# Flow settings that break the routing layer target
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
