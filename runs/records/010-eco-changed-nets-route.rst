=====================================================================
010: ECO test round routing only the changed nets: 440,000 violations
=====================================================================

:Run: an ECO round (``flow/lib/eco_stage.tcl`` with the procedures that became
      ``flow/lib/eco.tcl``) on a copy of the routed tile, whose detailed route rerouted only the
      nets of new, resized and moved cells, keeping every other net's wires
:Commit: ddf5550 (the ECO stage; the figures are in its comment of
         ``msm::eco::release_all_wires``)
:Date: 2026-12-22, before 17:54 UTC (the time of the run is not recorded)

What was run
============

One ECO round on a copy of the routed tile: extracted wires read
into both corners, hold repair with a margin, legalisation of the new cells, then the detailed
router on the database with the released nets' wires destroyed and every other net's wires kept.

Tool lines
==========

Not found: no log of this round is left in ``build/exp`` (the round there, ``tile_eco.log``, routes
every net again: record 011). The figures are those of the comment that commit ddf5550 put in
``flow/lib/eco.tcl``::

   # Destroy the detailed wires of every signal net, keeping the global routing
   # guides. The detailed router run on a database that keeps its wires and has
   # the released nets' wires destroyed did not converge here (the tile's test
   # round: 440,000 violations at 60% of its first pass, against 2,400 when the
   # route stage routes from scratch), so the round routes every net again from
   # the incremental global route's guides, with the placement fixed.

For comparison, the tile's route stage in the rebuild of record 015
(``build/flow/msm_tile/logs/asap7/msm_tile/base/5_2_route.log``, 17:22 UTC, lines 222, 233, 241
and 243)::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 60% with 2392 violations.
       Completing 100% with 4678 violations.
   [INFO DRT-0199]   Number of violations = 7456.

Diagnosis
=========

The detailed router, given a routed database with only the changed nets released, did not
converge: its first pass had about 180 times the violations of a route from scratch at the same
point. The history records no further analysis of why.

Fix
===

``msm::eco::release_all_wires`` (commit ddf5550): the round destroys the detailed wires of every
signal net and routes them all again from the incremental global route's guides, with the
placement fixed.

Figures
=======

=============================================  ====================================
detailed route                                 violations at 60% of the first pass
=============================================  ====================================
changed nets only (this run)                   440,000 (from the comment)
route stage, from scratch (5_2_route.log)      2,392
ECO, every net from the guides (record 011)    2,575
=============================================  ====================================
