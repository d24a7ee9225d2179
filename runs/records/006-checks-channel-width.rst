===================================================
006: Own checks' first run: channels 12.042 um wide
===================================================

:Runs: ``make checks`` on the routed layouts of record 003; again on the layouts of the rebuilt
       floorplan
:Commits: 3836550 (first run's reports), 35ca8e2 (fix), 3fde79f (second run's reports)
:Date: 2026-12-22, 05:14 UTC (first run) and 07:44 UTC (second run)

What was run
============

``flow/lib/checks/run_checks.py`` (``make checks``) on the top's final DEF and GDS of commit
c48862f's run (DEF written 03:41 UTC) and the tile's LEF: keep-out, channel widths, tile
utilisation and SLVT share, as the document Physical checks of the routed layouts describes.

Tool lines
==========

``git show 3836550:runs/checks/summary.txt`` (the script's own report, run 05:14:09 UTC)::

   FAIL  channels.width      6 channels, widest 12.042 um (u_tile0 | u_tile1), narrowest 12.042 um, 6 over the limit  (limit: <= 12 um (Surat-MSM requirements, section 3))
   RESULT: FAIL (1 of 13 items failed: channels.width)

``git show 3fde79f:runs/checks/summary.txt`` (run 07:44:59 UTC)::

   PASS  channels.width      6 channels, widest 11.610 um (u_tile0 | u_tile1), narrowest 11.610 um, 0 over the limit  (limit: <= 12 um (Surat-MSM requirements, section 3))
   RESULT: PASS (0 of 13 items failed)

Diagnosis
=========

The floorplan script (``msm::topplan::plan`` in ``flow/lib/topplan.tcl``) placed each column at
the previous one plus the tile width plus a 12 um channel, rounded up to the placement grid
(``msm::snap_up``): every channel came out 0.042 um over the limit.

Fix
===

Commit 35ca8e2: the column position is rounded down to the placement grid (``msm::snap_down``;
"channels rounded down to stay within 12 um" in its message). The top's die went from
418.18 x 278.91 um to 416.88 x 278.10 um.

Figures
=======

======================  ===============  ==================
run                     channel width    top die um
======================  ===============  ==================
05:14 UTC (3836550)     12.042 um        418.18 x 278.91
07:44 UTC (3fde79f)     11.610 um        416.88 x 278.10
limit                   12 um
======================  ===============  ==================
