# Planted fault for tests/test_targets.py: a strap on M7 in the tile's grid
# (recorded by flow/lib/checks/targets_settings.tcl, not built).
add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
