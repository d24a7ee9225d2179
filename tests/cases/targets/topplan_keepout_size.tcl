# Planted fault for tests/test_targets.py: a keep-out of 24 x 24 um.
set msm::topplan::keepout_size 24.0
