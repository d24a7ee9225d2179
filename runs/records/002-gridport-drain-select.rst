==================================================================
002: Top placed with a -55.6 ps path through the grid port's drain
==================================================================

:Runs: ``surat_msm`` placement after the splits of record 001; then the top placed again on the
       RTL with the grid port's change
:Commits: 7599426 (RTL change; the failing run is known only from its message), b6b85eb
          (excerpt of the placement after it)
:Date: 2026-12-22; the failing run before 03:19 UTC, the placement after it at 03:52 UTC
:Commands: ``make surat_msm-place``

What was run
============

A placement of the top between commits 9db46ac and 7599426. Neither its excerpt nor its log is
left (the build folder of the early runs was lost with an earlier machine, and no excerpt of it
was committed).

Tool lines
==========

None left. The commit message of 7599426 is the only record:

   Grid port: bank select of the drain read data registered one-hot a cycle early, so the drain
   no longer decodes and crosses the die twice in one cycle (placed -55.6 ps path)

After the change, ``git show b6b85eb:runs/surat_msm/place.txt`` (written 03:52 UTC)::

   cells 18327 (flops 2973), cell area 2609.2 um2; LVT 17410, RVT 0, SLVT 917 (5.0%); taps 13615; macros 25 (66750.3 um2)
   die 418.18 x 278.91 um, core 416.02 x 276.75 um (115132.4 um2), utilisation 60.6% (cells, taps and macros over the core)
   functional mode (scan_en held low): setup worst slack 1.5 ps, total negative slack 0.0 ps; hold worst slack 32.1 ps

Diagnosis
=========

From the commit message: the drain's read data decoded the bank select and crossed the die twice
in one cycle.

Fix
===

7599426: ``rtl/top/msm_gridport.sv`` registers the bank select of the drain read data one-hot a
cycle early.

Figures
=======

=====================  ==========  ==========  =========  ========  ===================================
top placement          WNS ps      TNS ps      hold ps    cells     note
=====================  ==========  ==========  =========  ========  ===================================
9db46ac (record 001)   -2.2        -2.2        32.8       18829
before 7599426                                                      one path at -55.6 ps (commit message)
b6b85eb                +1.5        0.0         32.1       18327
=====================  ==========  ==========  =========  ========  ===================================
