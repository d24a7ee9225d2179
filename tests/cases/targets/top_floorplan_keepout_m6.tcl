# Planted fault for tests/test_targets.py: the top's keep-out obstructs M1 to
# M6 only, so the router may use M7 inside it.
proc surat_msm::keepout { plan } {
  lassign [dict get $plan keepout] x0 y0 x1 y1
  set block [msm::block]
  odb::dbBlockage_create $block [msm::dbu $x0] [msm::dbu $y0] [msm::dbu $x1] [msm::dbu $y1]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [msm::dbu $x0] [msm::dbu $y0] [msm::dbu $x1] [msm::dbu $y1]
  }
  msm::outline::cut_rows $x0 $y0 $x1 $y1
}
