===================================================================
003: First clock trees and routed runs of both levels (skew 201 ps)
===================================================================

:Runs: the top's first clock tree (LANES 3); both levels routed to the final stage
:Commits: 9db46ac (top clock tree excerpt), c48862f (route and final excerpts; flow with
          clock trees, route and final at both levels), 86eca49 (README figures of these runs)
:Date: 2026-12-22, 02:41 UTC (top clock tree) and 02:58 to 03:46 UTC (route and final)
:Commands: ``make surat_msm-cts``, ``make msm_tile-final``, ``make surat_msm-final``

What was run
============

The top's clock tree on the placement of record 001 (02:41 UTC), then the tile routed (02:58) and
finished (03:05), and the top routed on that clock tree (03:36) and finished (03:46). Timing at
SS in the flow's excerpts; the final stage reads the extracted parasitics of ``6_final.spef``.

Tool lines
==========

No log is left (the build folder of the early runs was lost with an earlier machine); the lines
are the committed excerpts.

``git show 9db46ac:runs/surat_msm/cts.txt`` (written 02:41 UTC)::

   functional mode (scan_en held low): setup worst slack -45.3 ps, total negative slack -151.8 ps; hold worst slack -43.3 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 603.1 to 717.2 ps (spread 114.1 ps), 2741 flip-flops
   tile clock pins: 240.9 to 266.9 ps; tile registers (pin plus the view's clock tree path 316.9..360.0 ps): 557.9 to 627.0 ps

``git show c48862f:runs/msm_tile/final.txt`` (written 03:05 UTC)::

   cells 31064 (flops 2587), cell area 4273.8 um2; LVT 30669, RVT 0, SLVT 395 (1.3%); taps 1112; macros 0 (0.0 um2)
   functional mode (scan_en held low): setup worst slack 60.4 ps, total negative slack 0.0 ps; hold worst slack -3.1 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 334.1 to 401.0 ps (spread 66.9 ps), 2587 flip-flops

``git show c48862f:runs/surat_msm/final.txt`` (written 03:46 UTC)::

   cells 30585 (flops 2874), cell area 3621.2 um2; LVT 29027, RVT 0, SLVT 1558 (5.1%); taps 13615; macros 25 (66750.3 um2)
   functional mode (scan_en held low): setup worst slack 29.1 ps, total negative slack 0.0 ps; hold worst slack -10.0 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 579.1 to 671.4 ps (spread 92.3 ps), 2741 flip-flops
   tile clock pins: 191.1 to 232.0 ps; tile registers (pin plus the view's clock tree path 278.6..358.1 ps): 469.7 to 590.1 ps

The routed top before the final stage (``git show c48862f:runs/surat_msm/route.txt``, 03:36 UTC)
had setup -43.6 ps, TNS -306.1 ps, hold -21.0 ps on the placement estimate of the wires that
``flow/lib/report.tcl`` uses before the final stage.

Diagnosis
=========

The README of commit 86eca49 (section Targets and measured results) read these runs against the
targets: clock skew across the top and the tiles about 201 ps against 100 ps (top flip-flops 579
to 671 ps, tile registers 470 to 590 ps), insertion delay 671 ps against 595 ps, the tile alone
401 ps; hold at the top -10.0 ps in the flow's final report. The tile's own tree put a chain of
BUFx24 delay buffers at its clock entry (record 004).

Fix
===

Commit 35ca8e2 rebuilt both clock trees from the paths (tile: stall gate ICGx4 at the ``clk`` pin,
the free reset register balanced by a chain of small buffers; top: early leaves of the free tree
and early tile pins raised to the gated mean, SRAM groups hung near their launching registers'
arrival); records 005 and 007 carry on from there.

Figures
=======

==============================  ==========  =========  ===================  ==============
run                             WNS ps      hold ps    skew across levels   insertion ps
==============================  ==========  =========  ===================  ==============
top final, c48862f              +29.1       -10.0      about 201 ps         671
tile final, c48862f             +60.4       -3.1       66.9 ps (tile only)  401
flat timing, 920d4e4            +39.6       -16.2      84.6 ps              511.5
==============================  ==========  =========  ===================  ==============

The last row is after the rebuilt trees (record 008, ``runs/flat/summary.txt`` of 920d4e4, setup
at SS, hold at FF).
