=============================
Surat-MSM: releases
=============================

Release 1.1 is the set of files that ``surat_msm`` hands to chip integration, built from a clean
checkout with an empty build folder on a committed tree. What the set holds, and how to use it, is
in Surat-MSM hand-off views and Surat-MSM integration notes. Release 1.0 (commit cda9bec) is
described at the end.

.. contents::
   :local:

Release 1.2 (deferred)
======================

Release 1.2 is not made. From commit 865d585 on the flow differs from release 1.1's: the top
is built and signed off with the tile's early and late views, its clock tree follows a new plan
for the register files and the port registers, and its ECO routes only the nets it changes
(Surat-MSM implementation notes; run records 029 to 031 and 034). The full build of the flow of
commit 1f23f8c (build C, run record 034) is SIGNOFF PASS at both levels but fails flat timing's
hold by 2.11 ps at FF. With the ECO's touch-up pass and ports' allowance of commit 1927af5,
``make signoff`` passes every item on build C's routed databases (build E, run record 037); no
``make release`` or ``make handoff`` has run on it, and no build of it from an empty build folder.
Release 1.2 is to be the result of ``make release`` and ``make flat-views`` from a clean checkout
of one committed tree, with every item passing.

Building release 1.1 again
--------------------------

Release 1.1 stays buildable from its commit:

.. code-block:: text

   git clone REPOSITORY surat-msm-1.1 && cd surat-msm-1.1
   git checkout 96aaff8
   mkdir -p /var/cache/surat-msm-1.1 && ln -sfn /var/cache/surat-msm-1.1 build   # an empty build folder
   make release FLOW_CPUS=0-7                                                     # about three hours on 8 cores
   make flat-views

At 8 threads the flow repeats its figures exactly (run records 023 and 025).

Release 1.1
===========

Release 1.1 is commit 96aaff8. Its design, constraints and flow are those of commit c49160a, from
which the results were built; the commits between change only the hand-off views' scripts, their
tests, the reports' commit label, documents and excerpts, none of them an input of a flow stage
(run records 025 and 026).

* ``make signoff`` of commit c49160a in a clean clone with an empty build folder, on 2026-12-23
  from 14:50 to 17:31 UTC (9630 s), 8 threads (``FLOW_CPUS=0-7``), on a machine of 15 cores and
  47 GB: every item passed and the target ended ``signoff: all items passed in 9630 s`` (run
  record 025). The figures equal those of the build of 89a2cc2 (record 023).
* ``signoff run signoff/msm_tile.toml --release`` and ``signoff run signoff/surat_msm.toml
  --release`` on that build (excerpts ``runs/release/signoff_msm_tile.txt`` and
  ``runs/release/signoff_surat_msm.txt``; run record 026).
* ``make handoff`` at commit 96aaff8 on that build, 773 s on 15 cores; every check of the set passed
  (``build/handoff/MANIFEST.txt``, not committed). New in this release: an early and a late Liberty
  view per corner for both levels (``LEVEL_CORNER_early.lib`` read with ``read_liberty -min``,
  ``LEVEL_CORNER_late.lib`` with ``-max``) with the SDC's derates, the earliest and latest
  clock-to-output and setup tables over the input transition (Surat-MSM hand-off views). The
  tile's plain views, with which the top was built and signed off, are unchanged.
* ``make flat-views`` at commit 96aaff8 on that hand-off (``runs/flat/views.txt``): the top's pair is within 4.7 ps of flat timing for setup
  and 9.2 ps for hold at SS (10.6 and 5.4 ps at FF), the tile's pair within 5.0 and 3.7 ps at SS
  (12.6 and 3.3 ps at FF); ``write_timing_model``'s single top view was 87.2 and 260.8 ps kinder
  at SS. The comparison still exits with 1 on its 5 ps rule (below).

Verdicts (release 1.1)
======================

.. code-block:: text

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS surat_msm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   result: PASS, every figure meets its target                  (flat timing)
   RESULT: PASS (0 of 13 items failed)                          (own checks)
   FOURSTATE PASS                                               (four-state, both levels)
   signoff: all items passed in 9630 s                          (make signoff)
   SIGNOFF PASS msm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS surat_msm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                     (--release)
   handoff: build/handoff/MANIFEST.txt; every check passed

``lock`` is not applicable in a clone outside the project's workspace; in the working checkout
``signoff lock`` reads ``LOCK PASS``.

Open at release 1.1
===================

``signoff/pending`` is empty. Left open, as the README states:

* The views against flat timing (Flat timing across the hierarchy, section Setup and hold over
  the input transition): kinder by more than 5 ps at one top port at SS (hold at
  ``grid_dr_ready``, 9.2 ps, cause not established) and at 9 top ports and 4 tile pins at FF
  (up to 12.6 ps, the tile's ``scan_out`` clock-to-output under a 22.2 fF load); the tile's plain
  views, with which the top was built and signed off, up to 52.7 ps for setup and 39.1 ps for
  hold at SS. Setup, hold and clock-to-output against the clock pin's transition are not
  measured.
* The top's margins are small (setup +11.0 ps at SS, hold +8.1 ps at FF at sign-off).

Release 1.0
===========


Release 1.0 is commit cda9bec. Its design, constraints and flow are those of commit 89a2cc2, from
which the results were built; cda9bec adds the run's excerpts (commit c1e8546) and one line of the
view script ``flow/lib/abstract.tcl`` that brings timing up to date before it reads clock
arrivals, without which the top's view session stopped (Surat-MSM run records, record 024).

* ``make signoff`` of commit 89a2cc2 in a clean clone with an empty build folder, on 2026-12-23
  from 09:52 to 12:15 UTC (143 min), 8 threads (``FLOW_CPUS=0-7``, flat timing on three further
  cores), on a machine of 15 cores and 47 GB (run record 023). Both full sign-off runs, flat
  timing, the own checks and both scan flushes passed; its last step, the four-state simulation,
  stopped because pytest was not installed, and passed when run alone once it was
  (``make test-fourstate``, 46 s).
* ``signoff run signoff/msm_tile.toml --release`` and ``signoff run signoff/surat_msm.toml
  --release`` on that build (excerpts ``runs/release/signoff_msm_tile.txt`` and
  ``runs/release/signoff_surat_msm.txt``).
* ``make handoff`` at commit cda9bec on that build, 326 s on four cores; every check of the set
  passed (``build/handoff/MANIFEST.txt``, not committed).

Verdicts (release 1.0)
----------------------

.. code-block:: text

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS surat_msm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   result: PASS, every figure meets its target                  (flat timing)
   RESULT: PASS (0 of 13 items failed)                          (own checks)
   FOURSTATE PASS                                               (four-state, run alone)
   SIGNOFF PASS msm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS surat_msm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                     (--release)
   handoff: build/handoff/MANIFEST.txt; every check passed

``lock`` is not applicable in a clone outside the project's workspace; in the working checkout
``signoff lock`` reads ``LOCK PASS``.

Hand-off files (release 1.0)
----------------------------

``make handoff`` writes these into ``build/handoff/LEVEL/`` from the final databases (the top's
after its ECO stage); none is committed. The stage that made each is listed in Surat-MSM hand-off
views, section Files of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``LEVEL.gds``
     - the final stream; the top's holds the tile's layout (eight instances); the kit's register
       files and queue RAM have no layout (empty cells)
   * - ``LEVEL.lef``
     - the abstract: pins with their layers, obstructions; the top's has the keep-out as an
       obstruction on M1 to M7 and none on M8 and M9
   * - ``LEVEL.v``, ``scan_chains.txt``
     - the final netlist with the scan chains in, and the chain list
   * - ``LEVEL.pwr.v``
     - the netlist with supply connections, for LVS at the level above
   * - ``LEVEL.spef``
     - the final extraction (the flow's one RC corner)
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - the boundary constraints of each mode
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the Liberty timing views of mode func at SS, TT and FF, one corner a session
   * - ``MANIFEST.txt`` (in ``build/handoff/``)
     - generated: the inputs, every file with its size, checksum and maker, and every check of the
       set with PASS or FAIL

LEVEL is ``msm_tile`` and ``surat_msm``.

Open at release 1.0
-------------------

``signoff/pending`` was empty. Left open at release 1.0:

* ``make signoff`` did not print its pass line in one run (pytest missing on the machine); closed
  by the run of release 1.1.
* The views against flat timing: ``make flat-views`` on this release's hand-off (2026-12-23,
  14:53 UTC, commit cda9bec; ``runs/flat/views.txt`` now holds a later run) finds both views kinder than flat timing by more than the
  project's 5 ps at many pins (tile up to 52.7 ps for setup and 39.1 ps for hold, top up to
  87.2 ps and 260.8 ps, at SS), and exits with 1: the views lack the derates and the earliest
  clock-to-output (Surat-MSM hand-off views, section Views against flat timing). After the
  release, the top's hand-off views became an early and a late view per corner with the derates,
  up to 44.8 ps and 33.7 ps kinder at SS on the same build (Flat timing across the hierarchy,
  section Views against flat timing).
* The top's margins are small (setup +11.0 ps at SS, hold +8.1 ps at FF at sign-off).
