==================================================================
011: ECO test round on the routed tile: fast hold +3.2 to +13.0 ps
==================================================================

:Run: ``flow/lib/eco_stage.tcl`` run by ORFS on a copy of the routed tile in
      ``build/exp/tile_eco`` (one round, every signal net routed again from the guides)
:Commit: ddf5550 (the ECO stage; the round is in its message and in the document Surat-MSM:
         physical implementation, section ECO stage)
:Date: 2026-12-22, log last written 17:49 UTC
:Settings: corners slow and fast; 15 ps of hold margin as that section gives it (the
           log has no settings line); no global-route estimate before the extraction (record 012)

Tool lines
==========

``build/exp/tile_eco.log`` (lines 39 to 41, 78, 143, 163, 164, 365, 376, 604, 676)::

   MSM: eco: round 1, before (extracted): slow setup 107.6 hold 0.1, fast setup 264.7 hold 3.2 ps; hold misses 0
   MSM: eco: clock leaf drivers resized: 0
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 587 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 598 hold buffers.
   MSM: eco: cells new 598, resized or moved 0, removed 0; nets with a new, resized or moved cell 1191
   MSM: eco: signal nets whose wires are routed again: 30287
       Completing 60% with 2575 violations.
   [INFO DRT-0199]   Number of violations = 7577.
   [INFO DRT-0199]   Number of violations = 0.
   MSM: eco: round 1, after (extracted): slow setup 108.9 hold 19.4, fast setup 244.2 hold 13.0 ps; hold misses 0

``build/exp/tile_eco/runs/eco.txt`` (the stage's excerpt)::

   run time 17.3 min

Diagnosis
=========

On extracted wires the tile's fast-corner hold was +3.2 ps; the round added 598 hold buffers,
routed every net again from the guides to zero violations (five iterations: 7,577, 1,005, 720,
10, 0), and left fast hold at +13.0 ps with slow setup at 108.9 ps. The round worked on the tile;
the ``EST-0027`` warning (new nets without a wire estimate) had no visible cost here, but did on
the top (record 012).

Fix
===

Commit ddf5550 made the round the ``eco`` stage (``make LEVEL-eco``, between route and final), with
the top's settings in ``flow/surat_msm/eco.tcl`` (20 ps of hold margin). The tile got no ECO: it
passes sign-off without one (record 007).

Figures
=======

==========================  =============  ============  ================
tile, extracted wires       slow setup ps  fast hold ps  hold buffers
==========================  =============  ============  ================
before the round            107.6          +3.2          0
after the round             108.9          +13.0         598
==========================  =============  ============  ================
