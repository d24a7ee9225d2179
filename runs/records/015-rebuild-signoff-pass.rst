======================================================================
015: Rebuild at 64785c7: SIGNOFF PASS at both levels, flat timing open
======================================================================

:Runs: both levels from an empty build folder to GDS (``make msm_tile-final``,
       ``make surat_msm-final`` with the eco stage), ``signoff run`` of both levels, ``make flat
       flat-check``, ``make checks``, the scan flush of both levels
:Commits: 64785c7 (flow, grid and ECO, as the Surat-MSM README, section Targets and measured
          results, names them; RTL and bench of 7568dc7 and dc0e412), 3175c3f (excerpts in
          ``runs/``, README, Surat-MSM: physical implementation)
:Date: 2026-12-22, stage logs from 16:57 to 21:04 UTC, sign-off of the top finished 21:42 UTC

What was run
============

The tile from synthesis to the final stage (log ``build/logs/tile-final.log``, 16:57 to
17:25 UTC), its abstract, its sign-off (``build/logs/signoff-tile.log``, 18:04 UTC); the top's
synthesis, floorplan and placement (``top-synth.log``, ``top-place.log``, ``top-place2.log``, to
17:20 UTC), clock tree and route (in ``top-final.log``, to 18:05 UTC; the eco round in the same
log is record 012), the eco stage (``flow/surat_msm/eco.tcl``, settings as in record 012) and the
final stage (``top-final4.log``, to 21:04 UTC); the top's sign-off
(``build/logs/signoff-top.log``, 21:42 UTC); the flat timing (``build/logs/flat.log``,
21:14 UTC). The README and Surat-MSM: physical implementation (section Results and open items)
call it a rebuild from an empty build folder at commit 64785c7; the tile's sign-off excerpt says
the tile was "rebuilt from an empty build folder at commit ddf5550 (tile flow unchanged since
35ca8e2, RTL of 7568dc7)".

Tool lines
==========

Global route, ``build/flow/LEVEL/logs/asap7/LEVEL/base/5_1_grt.log`` (tile 17:08 UTC line 185, top
17:41 UTC line 205; final congestion report, ``GRT-0096``)::

   Total           979725        181826           18.56%             0 /  0 /  0
   Total          7589023        802898           10.58%             0 /  0 /  0

Detailed route, ``5_2_route.log`` of each level (tile line 477, top line 487), and the eco stage's
route (``build/logs/top-final4.log`` line 964)::

   [INFO DRT-0199]   Number of violations = 0.

Eco stage, ``build/flow/surat_msm/logs/asap7/surat_msm/base/5_4_eco.log`` (20:59 UTC, lines 53,
451, 472, 1033; the same lines are in ``runs/surat_msm/eco.txt``)::

   MSM: eco: round 1, before (extracted): slow setup 9.5 hold -0.2, fast setup 163.4 hold -10.3 ps; hold misses 32
   MSM: eco: clock leaf clknet_leaf_26_clk_regs: slew 77.3 ps at u_counters.cnt_pass\[27\]$_SDFFE_PP0P_, 134.8 um from its driver clkbuf_leaf_26_clk_regs; a copy of the driver beside it drives 1 sink(s)
   MSM: eco: cells new 2449, resized or moved 27, removed 0; nets with a new, resized or moved cell 4891
   MSM: eco: after the ECO (extracted): slow setup 19.3 hold 20.2, fast setup 179.2 hold 10.1 ps; hold misses 0

Sign-off, ``build/logs/signoff-tile.log`` line 60 and ``build/logs/signoff-top.log`` lines 65 and
66::

   SIGNOFF PASS msm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: bench_lanes=3 bench_anterp_interval=8 bench_interp_interval=16 bench_interp_latency=42 bench_cycles=6846 bench_random_stall_pct=25.3 synth_cells=16543 die_area_um2=1.1593e+05 core_area_um2=1.1444e+05 cell_area_um2=3410.3 wire_length_um=4.6376e+05 power_mw=229.65 period_ns=0.943 setup_slack_ns=0.019287 hold_slack_ns=0.010125 timed_endpoints=17794 exceptions=14 excepted_endpoints=732 max_delays_ns=10.943 interp_interval_over_plan=0 interp_latency_over_interval=26
   SIGNOFF PASS surat_msm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``ir`` and ``clocks`` items, from ``build/signoff/surat_msm/report.json``: drop/VDD
"1.3614 % (at most 1.4), 9.53 mV at clkbuf_4_6__f_gclk (176.202, 163.89)", drop/VSS "1.167 % (at
most 1.4), 8.17 mV at place6865 (184.788, 158.76)", slew/func/TT "31.904 ps (at most 60),
u_bank1.wr_data[28]$_DFF_P_/CLK; 0 of 2973 pins over".

Flat timing, ``runs/flat/summary.txt`` (``flow/lib/flat_summary.py`` on the sessions of
``flow/lib/flat_timing.tcl``; lines 17, 29, 30, 31, 40 and the result)::

     hold worst slack                       -8.76 ps  FAIL  u_tile3/rst_n$_DFF_P_/SI; 3 violating, TNS -16.7 ps
     clock skew                            105.17 ps  FAIL  23536 flip-flops, late arrival 431.53 to 536.70 ps
     clock insertion delay                 536.70 ps  PASS
       spread ps: top 73.5, u_tile0 56.8, u_tile1 55.4, u_tile2 55.5, u_tile3 57.7
     hold worst slack                        1.75 ps  PASS  u_gridport.gl_wdata[13]$_DFF_P_/D
   result: FAIL, 4 findings:

(lines 17 to 31 at SS, line 40 at FF, all in the functional mode; the scan_shift mode repeats the
two SS findings).

Diagnosis
=========

Both levels pass sign-off in full; ``signoff/pending`` is empty. The project's own flat timing
across both levels fails two targets:

* clock skew 105.2 ps against 100 ps: the top's own spread rose from 60.3 ps (record 008) to
  73.5 ps with the ECO; the latest register is ``u_regs.u_core.resp_data[24]`` at 536.7 ps. The
  README (section State) names the far-sink copy as the first suspect, not traced path by path:
  it hangs on its parent clock net over about 135 um of wire, with 268 ps of slew at its input at
  TT (sign-off's electrical item: ``eco_clock_split_1/A`` 0.2681 ns at TT, 0.2844 ns at FF).
* hold -8.8 ps at SS on three endpoints, the scan input of ``u_tile3/rst_n``, the tile's reset
  input register clocked through its own chain of BUFx2 cells; the top's sign-off, which times
  the tile by its Liberty views, passes it.

Fix
===

None yet. The next change named by the README (section State) and Surat-MSM: physical
implementation (section Results and open items): move the far register onto the nearest other
leaf of its tree instead of copying its driver.

Figures
=======

==========================  ===========  ===========  ===========  ===========  ===========
figure                      tile final   tile s/o     top final    top s/o      flat
==========================  ===========  ===========  ===========  ===========  ===========
setup at SS, ps             +107.6       +107.6       +19.3        +19.3        +19.3
hold, ps                    +0.1         +0.3         +8.1         +10.1        -8.8 (SS)
global-route overflow       0                         0
DRC after detailed route    0                         0
die, um2                    7,700.1      7,700.1      115,934.3    115,934.3
cells                       30,929                    27,579
verdict                                  PASS (27)                 PASS (29)    FAIL (2)
==========================  ===========  ===========  ===========  ===========  ===========

Clock skew across both levels 105.2 ps (limit 100), insertion delay 536.7 ps (limit 595);
static drop of the top 1.36 % VDD and 1.17 % VSS (limit 1.4).
