=====================================================================================
025: Clean-checkout make signoff of c49160a: every item passed in one run (9630 s)
=====================================================================================

:Runs: ``make signoff FLOW_CPUS=0-7`` in a clean clone of the repository with an empty build
       folder (8 threads; log in that build folder's parent, not committed; excerpts under
       ``runs/``, written by that run and committed unchanged in 7fda1bf)
:Commit: 7fda1bf (the run's commit: c49160a)
:Date: 2026-12-23, started 14:50:47 UTC, ended 17:31:17 UTC (9630 s, 160 min)
:Settings: the flow of c49160a, which differs from that of record 023 (89a2cc2) only in
           ``flow/lib/abstract.tcl`` (timing brought up to date before the registers' clock
           arrivals are read, commit cda9bec), documentation, excerpts and the Makefile's tool check
           ahead of ``make signoff``

What was run
============

The whole ``make signoff`` from the committed files of c49160a, on 15 cores: the flow and both
sign-off runs on cores 0 to 7, flat timing and the scan flushes on the cores above. The target now
checks first that Python has pytest, that Icarus Verilog is installed and that ``signoff`` is on
the path (commit c49160a), since the run of record 023 built for 2.4 hours and then stopped at its
last step for want of pytest.

Tool lines
==========

From the run's log::

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS surat_msm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   RESULT: PASS (0 of 13 items failed)
   top: 19 of 19 chains pass: PASS
   fourstate tile: PASS (simulation 0.5 s, all 1.1 s)
   fourstate top: PASS (simulation 9.2 s, all 14.9 s, 1 deposits)
   10 passed in 25.53s
   signoff: all items passed in 9630 s

(``lock`` is not applicable in a clone outside the project's workspace; in the working checkout
``signoff lock`` reads ``LOCK PASS``.) The top's ECO (``runs/surat_msm/eco.txt``)::

   round 1, before (extracted): slow setup 33.2 hold -16.3, fast setup 207.3 hold -10.2 ps; hold misses 46; slew misses 35, capacitance misses 0
   after the ECO (extracted): slow setup 12.9 hold 11.0, fast setup 204.4 hold 8.1 ps; hold misses 0; slew misses 0, capacitance misses 0

Flat timing (``runs/flat/summary.txt``)::

   setup worst slack                      11.68 ps  PASS  u_gridport.gd_sel[0]$_SDFFCE_PP0P_/D
   hold worst slack                        8.07 ps  PASS  u_gridport.gd_sel[4]$_SDFFCE_PN0P_/SI
   clock skew                             66.09 ps  PASS  23536 flip-flops, late arrival 447.45 to 513.54 ps
   result: PASS, every figure meets its target

Diagnosis
=========

Every item of the project's sign-off passed in one run of the target, which printed its pass
line. The build repeated that of record 023 exactly: the tile's sign-off wrote 18 figures to
``runs/signoff.csv`` and the file did not change, nor did the layout pictures or the scan flush
reports; the stage excerpts differ only in their dates and the commit named. At a fixed thread
count the flow is repeatable.

The flat summary and the own checks' summary name the commit as ``c49160a (with uncommitted
changes)`` and ``c49160a (tracked files modified)``. ``git status`` in the clone after the run
listed only files under ``runs/``: the excerpts that the run itself writes while it runs. The tree
that was built is c49160a.

Fix
===

None to the design. The reports' commit label leaves out changes under ``runs/`` and names any
other change as "outside runs/" (commit d9b654f, tests in ``tests/test_checks.py``).

Figures
=======

Identical to record 023's (build of 89a2cc2): tile setup +105.2 ps, hold +10.6 ps, drop 0.425%,
11.98 mW, 31,821 cells; top setup +11.0 ps (SS), hold +8.1 ps (FF), drop 0.892% on VDD and
0.698% on VSS, 230.18 mW, 25,858 cells; flat setup +11.68 ps (SS), hold +8.07 ps (FF), skew
66.09 ps and insertion 513.54 ps at SS.
