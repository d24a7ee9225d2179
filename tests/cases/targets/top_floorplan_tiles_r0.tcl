# Planted fault for tests/test_targets.py: both tile rows R0, so the upper
# row's pins face away from the spine.
proc surat_msm::place_tiles { plan } {
  variable tile_pattern
  lassign [dict get $plan row_y] lower_y upper_y
  for { set t 0 } { $t < 8 } { incr t } {
    set x [lindex [dict get $plan col_x] [expr { $t % 4 }]]
    set y [expr { $t < 4 ? $lower_y : $upper_y }]
    surat_msm::place [surat_msm::inst [format $tile_pattern $t]] $x $y R0
  }
}
