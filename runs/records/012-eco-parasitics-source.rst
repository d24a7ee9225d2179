========================================================================
012: ECO round on the top breaks slow setup by 65 ps (parasitics source)
========================================================================

:Run: ``make surat_msm-final`` (stages cts, route, eco and final) with the ECO stage of commit
      ddf5550 and the denser grid of record 009; log ``build/logs/top-final.log``
:Commits: ddf5550 (ECO stage as run), 64785c7 (fix; the run's figures in its message and in the
          comment of ``msm::eco::read_extracted`` in ``flow/lib/eco.tcl``)
:Date: 2026-12-22, log last written 18:34 UTC
:Settings: ``flow/surat_msm/eco.tcl``: hold margin 20 ps, slew margin 15 %, cap margin 10 %, clock
           leaf slew 55 ps at the slow corner; corners slow and fast

What was run
============

One ECO round on the routed top: the routed wires extracted by OpenRCX and read into both corners
(``read_spef -corner``), then ``repair_design`` and ``repair_timing -hold`` in the same session,
legalisation, and every signal net routed again. In commit ddf5550, ``msm::eco::read_extracted``
read the SPEF without first making the global router's estimate of the wires.

Tool lines
==========

``build/logs/top-final.log`` (lines 2068, 2087 to 2090, 2125 to 2127, 2425, 2445, 2896, 2968)::

   MSM: eco: settings: hold margin 20 ps, slew margin 15%, cap margin 10%, clock leaf slew 55 ps at the slow corner
   MSM: eco: round 1, before (extracted): slow setup 9.5 hold -0.2, fast setup 163.4 hold -10.3 ps; hold misses 32
   MSM: eco: clock leaf clknet_leaf_26_clk_regs: slew 77.3 ps at u_counters.cnt_pass\[27\]$_SDFFE_PP0P_, BUFx24_ASAP7_75t_L has no larger drive
   MSM: eco: clock leaf drivers resized: 0
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 32 buffers in 48 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 2832 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2870 hold buffers.
   MSM: eco: cells new 2902, resized or moved 27, removed 0; nets with a new, resized or moved cell 5617
   [INFO DRT-0199]   Number of violations = 0.
   MSM: eco: round 1, after (extracted): slow setup -65.5 hold 14.7, fast setup 157.8 hold 2.5 ps; hold misses 0

The worst path of the ECO'd database on extracted wires, ``build/exp/path.log``
(``build/exp/path.tcl`` on ``5_route.odb``, 18:37 UTC; lines 304, 305, 333 to 336, 373 and the
last)::

   Startpoint: grid_ld_valid (input port clocked by clk)
   Endpoint: u_gridport.ld_cnt[1]$_SDFFE_PP0P_
        1    0.95   10.21    2.63  919.79 v grid_ld_valid (in)
        1    0.71    9.35   21.66  941.45 v hold13760/Y (BUFx2_ASAP7_75t_L)
        1   33.72  144.84   31.35  972.81 v wire13734/Y (BUFx2_ASAP7_75t_SL)
        1    1.25   23.92  173.22 1146.03 v hold13761/Y (BUFx2_ASAP7_75t_L)
                                   -65.54   slack (VIOLATED)
   tns max -578.36

A check of the parasitics source on the route stage's database, ``build/exp/src.log``
(``build/exp/src.tcl``, 18:40 UTC: the global router's estimate made first, then the extracted
wires read, then one hold repair with 20 ps of margin)::

   EST slow setup -5.362377230366508 hold 16.335433071549105
   EST fast setup 105.28011837753047 hold 8.14409654083127
   SPEF slow setup 9.493073032292312 hold -0.20833335140336962
   SPEF fast setup 163.44858865065834 hold -10.279971359715297
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 212 hold buffers.
   AFTER slow setup 9.448997178038574 hold 24.145019413724178
   AFTER fast setup 163.44659024920603 hold 17.77253351594189

Diagnosis
=========

With only the SPEF read, the resizer had no parasitics source of its own (``EST-0027``: "no
estimated parasitics. Using wire load models."): the nets that its repairs created had no wire at
all in its view. It inserted 2,870 hold buffers where 212 to 223 do with the estimate, and a hold
buffer on the ``grid_ld_valid`` port path drove a 33.72 fF wire (144.84 ps of slew), which the
extraction after the round saw: slow setup -65.5 ps, TNS -578.4 ps. Fast hold, with a 20 ps
margin, ended at +2.5 ps. With the estimate made first (``src.log``), the extracted wires still
reach the timer (the SPEF lines match the round's own "before" line) and one hold repair keeps
slow setup at 9.4 ps.

Fix
===

Commit 64785c7: ``msm::eco::read_extracted`` runs ``estimate_parasitics -global_routing`` before
the first extraction, so that the resizer's parasitics source is the global router's estimate:
new and changed nets are estimated from the incremental global route, every other net keeps its
extracted wires.

Figures
=======

=====================================  =============  ============  ============
top, extracted wires                   slow setup ps  fast hold ps  hold buffers
=====================================  =============  ============  ============
before the round                       9.5            -10.3
this round (no estimate)               -65.5          +2.5          2,870
round with the estimate (record 014)   21.4           +0.3          223
round of the rebuild (record 015)      19.3           +10.1         223
=====================================  =============  ============  ============
