====================================================================
005: Top clock tree stops in hold repair (RSZ-0060), and its rebuild
====================================================================

:Runs: ``make surat_msm-cts`` on the top placed in record 002 (stopped); then the clock tree of
       the rebuilt scripts (closed)
:Commits: b6b85eb (the stop, in its message), 86eca49 (README naming RSZ-0060), 35ca8e2 and
          0829818 (the fix; excerpt ``runs/surat_msm/cts.txt`` of the closed run)
:Date: 2026-12-22; the stop before 03:57 UTC, the closed tree at 07:05 UTC

What was run
============

The top's clock tree stage, rerun after the grid port's change (record 002) on the flow's clock
tree scripts of that time: the clock tree, then setup and hold repair.

Tool lines
==========

The log of the stopped run was lost with the build folder of the early runs, and no excerpt was
written (the stage did not finish), so the tool's own line is not quoted here. The run is known
from these committed texts:

* commit message of b6b85eb: "its clock-tree rerun stops in hold repair at the register-file
  inputs (open)";
* README of commit 86eca49, section State: "the rerun after the last grid-port change stopped
  in hold repair, RSZ-0060 max buffer count, on the register-file inputs";
* comment of ``msm::clock::hang_groups_on_tree`` in ``flow/lib/clock.tcl`` (commit 35ca8e2): "a
  group far from the free-running registers, hung lower, was clocked up to 140 ps after them,
  which the hold repair at the macro inputs could not make up (RSZ-0060)".

The closed tree, ``git show 0829818:runs/surat_msm/cts.txt`` (written 07:05 UTC)::

   cells 23641 (flops 2973), cell area 3116.8 um2; LVT 22634, RVT 0, SLVT 1007 (4.3%); taps 13585; macros 25 (66750.3 um2)
   functional mode (scan_en held low): setup worst slack 1.9 ps, total negative slack 0.0 ps; hold worst slack 7.5 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 496.4 to 546.3 ps (spread 49.9 ps), 2840 flip-flops

Diagnosis
=========

The register files' clock pins hung low on the tree, far from the registers that launch into
their inputs, were clocked up to 140 ps after them; closing that much hold at the macro inputs
needed more buffers than the resizer's limit (RSZ-0060, maximum buffer count). The document
Surat-MSM: physical implementation (section Top, item Clock) adds that the tree builder's free
tree had its leaves from 425 to 528 ps against 475 to 517 ps for the gated tree, and that a group
buffer driven by a long wire from near the root slowed the whole free tree by 30 to 60 ps.

Fix
===

* 35ca8e2: the register files' and the queue RAM's clock pins taken off ``clk`` before the tree
  and hung on the free tree, each group through a BUFx12 of its own moved up the tree towards
  30 ps before the mean arrival of its launching registers, only onto nets whose driver stands
  within 30 um; early leaves of the free tree and early tile pins raised to the gated mean (a
  trial gave about 57 ps of skew across the levels and about 530 ps of insertion delay).
* 0829818: the stall register clocked 40 ps before the common target by a chain of its own; the
  SRAM groups hang above any leaf delay chain.

Figures
=======

===========================  ==========  ==========  =========  ===========================
top clock tree               WNS ps      TNS ps      hold ps    clk arrival at flip-flops
===========================  ==========  ==========  =========  ===========================
9db46ac, 02:41 (record 003)  -45.3       -151.8      -43.3      603.1 to 717.2 ps
after 7599426                                                   stopped in hold repair (RSZ-0060)
0829818, 07:05               +1.9        0.0         +7.5       496.4 to 546.3 ps
===========================  ==========  ==========  =========  ===========================
