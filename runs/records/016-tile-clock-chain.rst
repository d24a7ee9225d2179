=====================================================================
016: Tile clock: free-register chain fixed once legal, clock on M4-M5
=====================================================================

:Runs: the tile's cts, route and final stages twice (logs ``build/logs/s5_iter1.log`` and
       ``build/logs/s5_iter2.log``), with two calibration sessions on the first build
       (``build/exp/s5/tilecal.tcl``, logs ``build/exp/s5/cal_4_cts.log`` and
       ``cal_6_final.log``); the tile's sign-off (``build/logs/s5_signoff_tile.log``)
:Commits: 8223295 (the first run was made on the working tree after it), d20a579 (fix; "the
          tile's free-register chain is fixed once legal and aimed 18 ps below the gated mean
          (the tree comes out 19 ps earlier on extracted wires), clock on M4-M5, hold margin
          16 ps" in its message)
:Date: 2026-12-22; first run's final excerpt 23:10 UTC, calibration logs 23:15 UTC, second run's
       final excerpt 23:38 UTC, sign-off log last written 23:58 UTC

What was run
============

* First run (working tree after 8223295): the free registers' delay chain (the reset input
  register ``rst_n``) measured again and shortened once its buffers were legal, the clock nets
  routed on M4 and M5. The flow went on to the top and was stopped in the top's floorplan stage
  (lines 1767 to 1770 of the log: ``Terminated``).
* Calibration: ``tilecal.tcl`` read the first build's ``4_cts.odb`` (placement estimate, clock
  on M5's resistance) and ``6_final.odb`` (with ``6_final.spef``) and printed the arrival at
  ``rst_n`` and the mean of the other 2,586 flip-flops at the slow corner.
* Second run (the flow of d20a579): the chain fixed in place once legal and aimed 18 ps below the
  gated registers' mean; tree, route, final and the views of the tile.
* Sign-off of the second run's tile.

Tool lines
==========

``build/logs/s5_iter1.log`` (lines 311 and 312, 699, 1299, 1679 and 1680)::

   MSM: free registers after legalisation: 12 buffers, arrival 245.6 ps against the gated mean 248.5 ps
   MSM: clock arrival at the registers after the tree: 239.2 to 256.2 ps, mean 248.5 ps
   Total           979725        183459           18.73%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   MSM: functional mode (scan_en held low): setup worst slack 109.7 ps, total negative slack 0.0 ps; hold worst slack 1.2 ps
   MSM: clock arrival at flip-flop clock pins of clk (slow corner, late): 220.9 to 255.0 ps (spread 34.1 ps), 2587 flip-flops

``build/exp/s5/cal_4_cts.log`` (lines 18, 19, 22, 24) and ``build/exp/s5/cal_6_final.log``
(the same lines)::

   RSTN 4_cts 256.106140
   GATED 4_cts n 2586 mean 250.2 lo 241.0 hi 257.9
   ARR 4_cts clkbuf_0_gclk_regs/Y 130.7
   ARR 4_cts msm_clk_free_11/Y 256.1

   RSTN 6_final 255.040405
   GATED 6_final n 2586 mean 231.1 lo 220.9 hi 243.0
   ARR 6_final clkbuf_0_gclk_regs/Y 117.1
   ARR 6_final msm_clk_free_11/Y 255.0

``build/logs/s5_iter2.log`` (lines 312 to 314, 702, 1302, 1684 and 1685)::

   MSM: free registers after legalisation: 11 buffers, arrival 226.3 ps against 230.5 ps (the gated registers' mean 248.5 ps less 18.0 ps)
   MSM: clock arrival at the registers after the tree: 226.3 to 256.2 ps, mean 248.4 ps
   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold_margin 16 -verbose
   Total           979725        183581           18.74%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   MSM: functional mode (scan_en held low): setup worst slack 105.2 ps, total negative slack 0.0 ps; hold worst slack 10.4 ps
   MSM: clock arrival at flip-flop clock pins of clk (slow corner, late): 219.7 to 242.0 ps (spread 22.3 ps), 2587 flip-flops

The first run's tree stage ran the same ``repair_timing`` line (``s5_iter1.log`` line 313).

``build/logs/s5_signoff_tile.log`` (lines 58 and 59)::

   figures: bench_lanes=3 bench_anterp_interval=8 bench_interp_interval=16 bench_interp_latency=42 bench_cycles=6846 bench_random_stall_pct=25.3 synth_cells=28880 die_area_um2=7700.1 core_area_um2=7325.6 cell_area_um2=4324.5 wire_length_um=1.0742e+05 power_mw=11.975 period_ns=0.943 setup_slack_ns=0.10517 hold_slack_ns=0.010597 timed_endpoints=10542 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS msm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Diagnosis
=========

The first run's chain was trimmed to the gated mean on the placement estimate, but on extracted
wires the gated tree came out earlier while the chain did not: the gated registers' mean moved
from 250.2 to 231.1 ps (19.1 ps) and ``rst_n`` from 256.1 to 255.0 ps, which left ``rst_n`` the
tile's latest register, 23.9 ps after the gated mean, and the final spread 34.1 ps. The comments
of ``flow/msm_tile/clock.tcl`` (commit d20a579) give the same figures ("19.1 ps for the registers'
mean (250.2 to 231.1 ps), against 1.1 ps for the chain's register (256.1 to 255.0 ps), which has
short nets (build of commit 8223295 with the clock on M4 and M5)"), and say that the chain,
measured once legal, is "fixed in place so that the repair's legalisation does not move it
again": ``rst_n`` read 245.6 ps after the chain's legalisation (line 311) and 256.1 ps in the
database that the tree stage wrote.

Fix
===

Commit d20a579 (``flow/msm_tile/clock.tcl``): the chain is measured once legal, fixed in place
and shortened to the gated registers' mean less 18 ps; the clock nets on M4 and M5; a hold margin
of 16 ps after the tree.

Figures
=======

===========================  ============  ============  ============  ============
figure                       record 015    first run     second run    sign-off
===========================  ============  ============  ============  ============
setup at SS, ps              +107.6        +109.7        +105.2        +105.2
hold, ps                     +0.3 (s/o)    +1.2          +10.4         +10.6
clock spread at SS, ps       55.5 (flat)   34.1          22.3
global-route overflow        0             0             0
DRC after detailed route     0             0             0
cells                        30,929        31,822        31,821
verdict                      PASS (27)                                 PASS (27)
===========================  ============  ============  ============  ============

Record 015's spread is the tile's in flat timing (``u_tile2`` 55.5 ps, the other tiles 55.4 to
57.7 ps); the runs' spreads are the tile alone at the slow corner. The sign-off's power figure is
11.975 mW.
