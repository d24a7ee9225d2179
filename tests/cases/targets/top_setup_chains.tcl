# Planted fault for tests/test_targets.py: one top chain on clk and two on
# apb_pclk.
set surat_msm::scan_chains {
  clk {{scan_in[16] scan_out[16]}}
  apb_pclk {{scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}}
}
