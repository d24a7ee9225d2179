# Planted fault for tests/test_targets.py: a top grid without the M9 straps
# over the die (read instead of flow/surat_msm/pdn.tcl).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
