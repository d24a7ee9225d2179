# Planted fault for tests/test_targets.py: the top's signals up to M8, a
# supply layer.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M8
