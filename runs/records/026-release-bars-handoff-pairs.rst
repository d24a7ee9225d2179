==========================================================================================
026: Release bars and the hand-off with early and late views on the clean build of c49160a
==========================================================================================

:Runs: ``signoff run signoff/msm_tile.toml -j 6 --release`` (cores 9 to 14, checkout at c49160a)
       and ``signoff run signoff/surat_msm.toml -j 8 --release`` (cores 0 to 7, checkout at
       7fda1bf), each with its own ``--out``; ``make handoff HANDOFF_CPUS=9-14`` and ``make
       flat-views FV_CPUS=9-12`` at 7fda1bf; all on the build of record 025 (excerpts
       ``runs/release/``, ``runs/flat/views.txt``)
:Commits: c49160a (the build), 7fda1bf (the hand-off and views comparison)
:Date: 2026-12-23; tile release run ended about 17:00 UTC, top 18:03 UTC, hand-off 17:33 to
       17:42 UTC, views comparison 17:42 to 17:46 UTC
:Settings: as record 025; the sign-off configuration and constraints are the same at c49160a and
           7fda1bf

What was run
============

The release bars of sign-off at both levels on the build of the clean ``make signoff`` of
c49160a, then the hand-off of both levels, which now writes an early and a late Liberty view per
corner for each level beside the tile's plain views (Surat-MSM hand-off views), then the
comparison of the views with flat timing.

Tool lines
==========

::

   SIGNOFF PASS msm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS surat_msm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s          (tile)
   PASS  record       23 of 23 items passed, 0 s          (top)
   handoff_views: surat_msm_slow_early.lib and surat_msm_slow_late.lib: setup 455 values, moved by +8.5 to +425.3 ps; hold 452 values, moved by +8.8 to +34.9 ps; late 360 values, moved by -3.3 to +41.2 ps; early 360 values, moved by -328.5 to -32.7 ps
   handoff: /tmp/release3/build/handoff/MANIFEST.txt; every check passed
   handoff: make handoff took 532 s

The views comparison (``runs/flat/views.txt``) ended with exit status 1 on its 5 ps rule::

   surat_msm view SS setup: largest difference +28.0 ps at scan_in[9] (view kinder), smallest -7.9 ps at grid_dr_ready
   surat_msm view SS hold: largest difference +10.2 ps at grid_dr_ready (view kinder), smallest -18.2 ps at scan_in[9]
   msm_tile early/late view SS setup: largest difference +36.4 ps at u_tile6/op_off[20] (view kinder), smallest -2.5 ps at u_tile3/psum_data[13]
   msm_tile early/late view SS hold: largest difference +3.7 ps at u_tile6/psum_data[13] (view kinder), smallest -30.7 ps at u_tile4/op_off[3]

Diagnosis
=========

Both levels meet the release bars on this build, with the figures of record 025. The top's
setup move of +425.3 ps is at the resets, whose path delays ignore the clock latency (Surat-MSM
hand-off views). The views are closer to flat timing than ``write_timing_model``'s single view
(top 87.2 ps for setup and 260.8 ps for hold at SS), and the figures equal those of the same
comparison on the release 1.0 build (commit 4744ce5), since the builds are the same. What remains
is listed in Flat timing across the hierarchy, section Views against flat timing: the tile's
input setup measured at a 20 ps edge against up to 280 ps in the top.

Fix
===

None to the design. The views comparison stays a listed miss.

Figures
=======

Release bars: both levels pass, ``record`` within its bars of ``runs/signoff.csv`` (20 and 23
figures). Views, largest kinder than flat timing at SS (setup / hold): top 28.0 / 10.2 ps, tile
pair 36.4 / 3.7 ps, tile plain view 52.7 / 39.1 ps.
