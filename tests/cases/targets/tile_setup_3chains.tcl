# Planted fault for tests/test_targets.py: three scan chains in the tile.
set msm_tile::scan_chains {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}}}
