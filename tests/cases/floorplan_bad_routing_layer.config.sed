# expect: MAX_ROUTING_LAYER is M7, not M5
s/^export MAX_ROUTING_LAYER = M5/export MAX_ROUTING_LAYER = M7/
