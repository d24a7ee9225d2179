# Planted fault for tests/test_targets.py: a routing layer that is a make
# reference, not a layer name (the check can't judge it).
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = $(TILE_TOP_LAYER)
