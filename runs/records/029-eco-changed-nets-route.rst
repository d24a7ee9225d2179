===================================================================================
029: ECO routing only the changed nets: the extraction took the kept wires' patches
===================================================================================

:Runs: the top's eco stage (``make surat_msm-eco``) on two routed tops of this session: build A
       (``/var/cache/surat-msm/exp-build``, the flow of commit 865d585 with the clock plan of
       34737c7 before its port groups; 7 threads on processors 8 to 14), build B (the clone of
       commit 21bc834, ``/var/cache/surat-msm/exp2-build``; 8 threads on processors 0 to 7).
       Logs: those build folders' ``exp.log`` and ``runB.log`` under ``/var/cache/surat-msm``
       (not committed); excerpt of B's stage ``runs/surat_msm/eco.txt``
:Commit: 4c0a87b (the excerpts of build B, ``runs/build-b/``)
:Flow: ca6f4f8 (changed nets alone), 4b989eb (extraction in a session of its own), 4b45db1
       and 21bc834 (the repairs' parasitics)
:Date: 2026-12-24, 04:11 to 05:40 UTC

What was run
============

The eco stage routing only the nets whose terminals the round changed, every other net keeping
its wires, so that the ECO routes only what it changes (record 010 had found that such a route
did not converge on the tile).

Tool lines
==========

Build A, commit ca6f4f8 (the ECO session extracts its routed database, repairs, routes)::

   MSM: eco: cells new 2474, resized or moved 87, removed 1; nets with a new, resized or moved cell 4873
   MSM: eco: nets routed again: 0 with their wires destroyed (of them 0 clock nets) and 4874 new or unrouted; 21286 of 26266 signal nets keep their wires; 0 marked nets no longer exist
       Completing 30% with 361306 violations.

(stopped by hand). The incremental global route's end had already taken the wires of the changed
nets away: the round destroyed none itself. Build A again, commit 4b989eb (the routed database
extracted in a session of its own, ``flow/lib/eco_extract.tcl``), the same repairs::

       Completing 40% with 1324 violations.
       Completing 70% with 2321 violations.

That session was then killed by the kernel for want of memory (``Out of memory: Killed process
9121 (openroad.bin) ... anon-rss:20594288kB``) while build B's ECO and the tile's sign-off ran
beside it. Build B, commit 4b989eb::

   [ERROR GRT-0183] Net net6536: heap underflow during 3D maze routing.

in ``repair_design``, with the global router's estimate as the resizer's parasitics source;
commit 4b45db1 (the placement's estimate)::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

in the tile pins' re-balance (``remove_buffers``); commit 21bc834 (the level's own edits on the
global router's estimate, the repairs on the placement's, the extraction read again over it): see
Figures.

Diagnosis
=========

``extract_parasitics`` drops the detailed router's patches (its small fill shapes) from its
session's database, as the project's notes on routing already recorded for the ECO database's
GDS. In an ECO that routes every net again the patches are made again; in one that keeps the
other nets' wires, every kept net lost its patches, and the router's first pass stood at 361,306
violations at 30% where a route from the guides stands at about 2,400 at 60%. With the
extraction in a session of its own the same round stood at 1,324 at 40%. Record 010's tile
round also extracted in the session that routed; that its 440,000 violations had this cause too
is likely, not established on the tile.

GRT-0183 is a fault of this OpenROAD's global router, reported on its tracker for 3D maze routing
after incremental changes (OpenROAD issue 10156); a recovery was merged in September 2026 (pull request
11404), after the installed 26Q2. The resizer reroutes each net it changes by that router when its
parasitics source is the global router's estimate. Under the placement's estimate
``remove_buffers`` stopped with GRT-0703 instead.

Fix
===

Commits ca6f4f8, 4b989eb, 4b45db1 and 21bc834 (``flow/lib/eco.tcl``, ``flow/lib/eco_extract.tcl``,
``flow/lib/flow.mk``; Surat-MSM implementation notes, section ECO stage).

Figures
=======

=========================================  ==========================  ==========================
figure                                     record 025 (every net)      build B (changed nets)
=========================================  ==========================  ==========================
signal nets routed by the ECO              22,455                      5,252 (20,730 kept wires)
violations of the ECO's detailed route     -                           0 (first pass 3,584)
eco stage run time                         39.4 min (this session's    27.6 min
                                           baseline build)
hold lost, repair's view to extracted      10 to 13 ps                 28.2 ps (FF), 35.0 ps (SS)
=========================================  ==========================  ==========================

The loss belongs to the repairs' estimate of the changed nets, not to the routing (record 031).
