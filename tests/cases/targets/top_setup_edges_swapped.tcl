# Planted fault for tests/test_targets.py: the grid ports on the east edge and
# the result stream on the north edge.
set surat_msm::north {res_valid res_ready res_data*}
set surat_msm::east {grid_ld_valid grid_ld_ready grid_ld_data* grid_dr_valid grid_dr_ready
  grid_dr_data*}
