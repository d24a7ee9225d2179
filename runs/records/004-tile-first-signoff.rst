===============================================================
004: Tile's first full sign-off: ir, clocks and electrical fail
===============================================================

:Run: ``signoff run signoff/msm_tile.toml --record -j 4`` on the routed tile of record 003
      (layout of commit c48862f, RTL of 7568dc7)
:Commit: 2485964 (excerpt ``runs/msm_tile/signoff.txt`` and ``runs/signoff.csv``)
:Date: 2026-12-22 (before 04:05 UTC)

Tool lines
==========

The report folder of this run was lost with the build folder of the early runs; the lines are
from the committed excerpt, ``git show 2485964:runs/msm_tile/signoff.txt``::

   FAIL  electrical   12 of 13 items passed, 309 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   FAIL  clocks       8 of 10 items passed, 436 s
           fail port_skew/func/SS/clk: 0.059806 ns (at most 0.04715), rst_n$_DFF_P_/CLK at 0.3772, mean 0.3174; 1 of 224 port registers over
           fail port_skew/func/TT/clk: 0.050273 ns (at most 0.04715), rst_n$_DFF_P_/CLK at 0.2835, mean 0.2333; 1 of 224 port registers over
   FAIL  ir           0 of 2 items passed, 607 s
           fail drop/VDD: 0.62086 % (at most 0.6), 4.35 mV at delaybuf_3_clk (37.098, 86.13)
           fail drop/VSS: 0.60914 % (at most 0.6), 4.26 mV at delaybuf_7_clk (37.098, 86.4)
   figures: bench_lanes=3 bench_anterp_interval=8 bench_interp_interval=16 bench_interp_latency=42 bench_cycles=6846 bench_random_stall_pct=25.3 synth_cells=28880 die_area_um2=7700.1 core_area_um2=7325.6 cell_area_um2=4273.8 wire_length_um=1.0705e+05 power_mw=12.104 period_ns=0.943 setup_slack_ns=0.057732 hold_slack_ns=0.000527 timed_endpoints=10542 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL msm_tile (not signed off): 23 passed; failed: ir, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Diagnosis
=========

The document Surat-MSM: physical implementation (section Tile, item Clock): the tree builder's
own balancing had put a chain of BUFx24 delay buffers at the clock entry, which clocked the reset
input register (``rst_n``) 60 ps after the port registers' mean and drew the tile's largest
supply drop (the worst drop sits at ``delaybuf_3_clk`` and ``delaybuf_7_clk``). The two
``scan_out`` ports had no buffer between them and the logic.

Fix
===

Commit 35ca8e2: the stall gate (ICGx4) at the ``clk`` pin, the free reset register taken off
``clk`` and clocked through a chain of BUFx2 cells beside it; scan outputs buffered. The three
failing checks stood in ``signoff/pending`` until record 007.

Figures
=======

======================  =================  ============  =================  ================
run                     drop, worst rail   port skew SS  setup / hold ps    tile insertion
======================  =================  ============  =================  ================
this run (2485964)      0.621 % (VDD)      59.8 ps       +57.7 / +0.5       401 ps
record 007 (939a0fa)    0.428 %            44.7 ps       +107.6 / +0.3      253 ps
limit                   0.6 %              47.15 ps      >= 0
======================  =================  ============  =================  ================

The commit message of 939a0fa gives 0.428 % without naming the rail.
