======================================================================================
032: Hand-off and views against flat timing with the tile's pair for the top's derates
======================================================================================

:Runs: ``make handoff HANDOFF_FLOW_BUILD=.../runB/build/flow HANDOFF_CPUS=8-14 HANDOFF_THREADS=7``
       then ``make flat-views FV_CPUS=8-14 FV_THREADS=7``, in a clean clone of commit 881f199 with
       an empty build folder, on the final databases of build B (record 031); log
       ``/var/cache/surat-msm/ho10.log`` (not committed); excerpt ``runs/build-b/flat_views.txt``
:Commit: b409ffe (the excerpt; the scripts: 881f199)
:Date: 2026-12-24, 06:48 to 07:08 UTC

What was run
============

The hand-off of both levels and its views against flat timing, on the first commits that write
the tile's early and late views for a level above that derates the tile's cell (``--above-derates
0.95 1.05``, with the figures and 4 ps margin of record 028): the top's view sessions read the
tile's pair with the SDC's derates on the tile's cell, and the ``tile_pair`` session of the
comparison likewise.

Tool lines
==========

::

   handoff: /tmp/ho10/build/handoff/MANIFEST.txt; every check passed
   handoff: make handoff took 1291 s
   surat_msm view SS setup: largest difference +0.7 ps at apb_paddr[5] (view kinder), smallest -22.2 ps at grid_ld_data[31]
   surat_msm view SS hold: largest difference +0.7 ps at scan_out[18] (view kinder), smallest -35.1 ps at scan_in[9]
   msm_tile early/late view SS setup: largest difference -3.7 ps at u_tile1/stall (nowhere kinder), smallest -6.6 ps at u_tile7/scan_out[1]
   msm_tile early/late view SS hold: largest difference -2.0 ps at u_tile7/psum_data[10] (nowhere kinder), smallest -45.5 ps at u_tile7/op_charge[11]
   surat_msm view FF setup: largest difference +0.7 ps at apb_paddr[6] (view kinder), smallest -15.0 ps at grid_ld_data[31]
   surat_msm view FF hold: largest difference +0.9 ps at scan_out[18] (view kinder), smallest -23.6 ps at scan_in[8]
   msm_tile early/late view FF setup: largest difference -0.3 ps at u_tile5/scan_out[1] (nowhere kinder), smallest -5.5 ps at u_tile2/psum_data[0]
   msm_tile early/late view FF hold: largest difference -2.7 ps at u_tile2/psum_data[0] (nowhere kinder), smallest -26.5 ps at u_tile7/op_charge[7]
   The tile's early and late views: 0 pin(s) and check(s) kinder than flat timing at all (by more than 0.05 ps).
   No defect.

and in the excerpt ``views read: msm_tile_slow_early.lib (-min), msm_tile_slow_late.lib (-max);
cell msm_tile with the SDC's cell delay derates 0.95/1.05``.

Diagnosis
=========

With the tile's pair written for the top's derates, the hand-off builds every view with its checks
passing, and the comparison finds no defect at SS or FF: the top's pair within 0.9 ps of flat
timing, the tile's pair kinder at no pin (with its 4 ps margin). The tile's plain view, reported
and not judged, stays up to 52.7 ps kinder. The build is B's, whose top does not pass sign-off
(record 031); these views are those of that build.

Fix
===

None needed.

Figures
=======

As the tool lines; make handoff 1291 s on 7 cores.
