# Planted fault for tests/test_targets.py: the tile's routing settings with
# MAX_ROUTING_LAYER above the tile's M6.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
