=====================================================
007: Tile rebuilt on the new clock tree: SIGNOFF PASS
=====================================================

:Runs: ``make msm_tile-final`` with the clock tree of commit 35ca8e2; then
       ``signoff run signoff/msm_tile.toml -j 6 --record`` on the routed tile
:Commits: 35ca8e2 (flow), 939a0fa (excerpts and ``runs/signoff.csv``; figures in its message)
:Date: 2026-12-22, 06:04 to 06:28 UTC (flow); sign-off before 06:52 UTC

What was run
============

The tile from placement to the final stage on the flow of commit 35ca8e2 (record 004's fix), RTL
of 7568dc7, then the full sign-off run.

Tool lines
==========

The build folder of this run was lost with an earlier machine; the lines are from the committed
excerpts.

``git show 939a0fa:runs/msm_tile/final.txt`` (written 06:28 UTC)::

   cells 30929 (flops 2587), cell area 4259.4 um2; LVT 30536, RVT 0, SLVT 393 (1.3%); taps 1112; macros 0 (0.0 um2)
   functional mode (scan_en held low): setup worst slack 107.6 ps, total negative slack 0.0 ps; hold worst slack 0.1 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 220.3 to 275.8 ps (spread 55.5 ps), 2587 flip-flops

``git show 939a0fa:runs/msm_tile/signoff.txt``::

   figures: bench_lanes=3 bench_anterp_interval=8 bench_interp_interval=16 bench_interp_latency=42 bench_cycles=6846 bench_random_stall_pct=25.3 synth_cells=28880 die_area_um2=7700.1 core_area_um2=7325.6 cell_area_um2=4259.4 wire_length_um=1.0659e+05 power_mw=11.898 period_ns=0.943 setup_slack_ns=0.10759 hold_slack_ns=0.000296 timed_endpoints=10542 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS msm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The excerpt keeps verdict lines only; the drop and the port skew are given by the commit message
of 939a0fa: "drop 0.428% against 0.6%, port skew 44.7 ps against 47.2, clock latency 213 ps,
setup +107.6 ps, hold +0.3 ps".

Diagnosis
=========

The three checks that failed in record 004 pass: the delay chain at the clock entry is gone
(insertion 401 to 253 ps, commit message of 35ca8e2), and with it the drop hotspot and the reset
register's lateness; the ``scan_out`` ports have buffers.

Fix
===

None needed; the tile's rows were removed from ``signoff/pending`` (commit 939a0fa). The scan_shift
SDC bounds the ``clk``/``apb_pclk`` crossings as the functional mode does (same commit).

Figures
=======

See the table of record 004. Setup +107.6 ps, hold +0.3 ps, 30,929 cells, 7,700.1 um2.
