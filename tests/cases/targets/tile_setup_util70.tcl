# Planted fault for tests/test_targets.py: the tile's floorplan sized for
# 70% utilisation.
set msm_tile::utilisation 0.70
