=======================================================================
001: LANES 6 placed runs (tile -151.4 ps, top -128.5 ps) and the splits
=======================================================================

:Runs: synthesis and placement of ``msm_tile`` and ``surat_msm`` at LANES 6; then both levels
       again at LANES 3 with the tile's stages split
:Commits: 59307a6 (LANES 6 excerpts), beaa1d7 (LANES 3), 9db46ac (splits and their excerpts)
:Date: 2026-12-22, 00:53 to 01:31 UTC (LANES 6), 02:17 to 02:38 UTC (LANES 3)
:Commands: ``make msm_tile-place``, ``make surat_msm-place`` (flow library of commit 59307a6)

What was run
============

The first flow runs on the full-size RTL: the tile's synthesis at LANES 6 (twice, at 00:53 and
01:10 UTC, same figures), the tile placed at 01:25 UTC and the top placed at 01:31 UTC. Timing
at SS (0.63 V, 100 C) on placement parasitics with ideal clocks, as ``flow/lib/report.tcl``
reports it.

Tool lines
==========

The build folder of these runs was lost with an earlier machine; no log line is left. The lines
below are the flow's committed excerpts, read with ``git show``.

``git show 59307a6:runs/msm_tile/synth_lanes6.txt`` (written 00:53 UTC)::

   cells 42700 (flops 1813), cell area 4932.7 um2; LVT 35343, RVT 0, SLVT 7357 (17.2%); taps 0; macros 0 (0.0 um2)
   functional mode (scan_en held low): setup worst slack -160.7 ps, total negative slack -31461.0 ps; hold worst slack -15.0 ps

``git show 59307a6:runs/msm_tile/place.txt`` (written 01:25 UTC)::

   cells 50593 (flops 1813), cell area 5786.2 um2; LVT 40398, RVT 0, SLVT 10195 (20.2%); taps 1516; macros 0 (0.0 um2)
   die 104.22 x 104.22 um, core 102.06 x 102.06 um (10416.2 um2), utilisation 56.0% (cells, taps and macros over the core)
   functional mode (scan_en held low): setup worst slack -151.4 ps, total negative slack -25219.0 ps; hold worst slack -8.2 ps
     u_lanes                  worst   -151.4 ps,   189 failing endpoints
     u_accum                  worst   -129.2 ps,    62 failing endpoints
     u_wform                  worst   -129.0 ps,    68 failing endpoints
     u_basis                  worst   -126.0 ps,    50 failing endpoints

``git show 59307a6:runs/surat_msm/place.txt`` (written 01:31 UTC)::

   cells 17817 (flops 2863), cell area 2474.1 um2; LVT 16824, RVT 0, SLVT 993 (5.6%); taps 15995; macros 25 (92044.2 um2)
   die 485.14 x 323.46 um, core 482.98 x 321.30 um (155180.2 um2), utilisation 61.2% (cells, taps and macros over the core)
   functional mode (scan_en held low): setup worst slack -128.5 ps, total negative slack -17309.7 ps; hold worst slack 25.8 ps
     u_egress                 worst   -128.5 ps,    48 failing endpoints
     u_bank7                  worst   -120.8 ps,    86 failing endpoints
     u_bank3                  worst    -88.9 ps,    76 failing endpoints

Diagnosis
=========

* Size: 42,700 synthesised cells a tile against the 24,000 planned (ceiling 48,000); commit
  beaa1d7 chose LANES 3 as the lane count nearest to the plan.
* Timing: every failing tile endpoint is in the four pipeline units (lanes, accumulator, weight
  former, basis), each 126 to 151 ps short of the 943 ps period: too much logic between their
  registers. At the top the misses are in the egress, the bank controllers, pass control and the
  grid port.

Fix
===

* beaa1d7: ``LANES = 3`` in ``rtl/msm_pkg.sv``.
* 9db46ac: the tile's stages split (lanes, accumulator, weight former, basis; 1,813 to 2,587
  flip-flops), per-bank copies of the set select, the egress ``res_ready`` path; the flow at
  LANES 3 with clock trees at both levels.

Figures
=======

Setup at SS, functional mode, from the placed excerpts (``runs/LEVEL/place.txt`` of each commit).

==========  ===========  ==========  ==========  ========  ================
level       run          WNS ps      TNS ps      cells     die um
==========  ===========  ==========  ==========  ========  ================
msm_tile    59307a6      -151.4      -25219.0    50593     104.22 x 104.22
msm_tile    9db46ac      +141.4      0.0         29952     87.75 x 87.75
surat_msm   59307a6      -128.5      -17309.7    17817     485.14 x 323.46
surat_msm   9db46ac      -2.2        -2.2        18829     418.18 x 278.91
==========  ===========  ==========  ==========  ========  ================

The top's last -2.2 ps is record 002.
