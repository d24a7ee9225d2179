# Planted fault for tests/test_targets.py: the top's north pins on M8, a
# supply layer.
set surat_msm::layer_north M8
