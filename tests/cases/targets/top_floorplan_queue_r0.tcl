# Planted fault for tests/test_targets.py: the queue RAM unmirrored (R0), its
# pins toward the west edge, away from the spine.
proc surat_msm::place_queue { plan } {
  variable queue_macro
  surat_msm::place [surat_msm::inst $queue_macro] $msm::topplan::edge 90.0 R0
}
