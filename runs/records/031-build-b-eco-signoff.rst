=========================================================================================
031: Build B with the ECO's second hold repair: two input-port hold misses, sign-off FAIL
=========================================================================================

:Runs: build B's eco and final stages again (``make surat_msm-final FLOW_CPUS=0-7
       FLOW_THREADS=8`` in the clone of record 030, at the flow of commit 7904a6c: 21bc834 with
       the ECO's second hold repair), then on its final databases ``make surat_msm-bumps``,
       ``signoff run signoff/surat_msm.toml -j 8`` (the tile's late views; processors 0 to 7),
       ``make flat FLAT_CPUS=8-14 FLAT_THREADS=7`` with ``make flat-check``, and the timing group
       again with the tile's early views (``--only timing -D tile_slow=...msm_tile_slow_early.lib``
       and the typical and fast ones; processors 8 to 14). The tile's sign-off on the same build
       ran before (``make signoff-tile``, 4 threads). Excerpts: ``runs/build-b/`` (the stage
       excerpts of this build, copied from the clone as its flow wrote them)
:Commit: 4c0a87b (the excerpts of ``runs/build-b/``; the flow: 7904a6c)
:Date: 2026-12-24, 05:36 to 06:42 UTC

What was run
============

Build B's ECO again with hold repaired once more on the legalised placement (record 029: the
legaliser's moves had cost up to 54 ps on the repair's own view), its final stage, the top's
sign-off with either set of the tile's views, and flat timing across both levels.

Tool lines
==========

The ECO (``runs/build-b/eco.txt``)::

   after the legaliser (repair's view): slow setup 29.2 hold -24.9, fast setup 210.4 hold -34.3 ps; hold misses 4; slew misses 0, capacitance misses 0
   after the repairs (repair's view): slow setup 29.2 hold 30.8, fast setup 210.4 hold 20.0 ps; hold misses 0; slew misses 0, capacitance misses 0
   cells new 2699, resized or moved 86, removed 1; nets with a new, resized or moved cell 5251
   nets routed again: 0 with their wires destroyed (of them 0 clock nets) and 5252 new or unrouted; 20730 of 26087 signal nets keep their wires; 0 marked nets no longer exist
   after the ECO (extracted): slow setup 26.1 hold -4.2, fast setup 211.3 hold -8.2 ps; hold misses 2; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 35.0, fast 28.2 ps
   run time 27.6 min

The final stage (``runs/build-b/final.txt``)::

   cells 24069 (flops 2973), cell area 3177.3 um2; LVT 23054, RVT 0, SLVT 1015 (4.2%); taps 13585; macros 25 (66750.3 um2)
   setup: worst slack 26.1 ps, total negative slack 0.0 ps; hold: worst slack -6.3 ps (flow SDC: scan_en free, its own paths over one shift period)

The two hold misses at FF (a session on the final database and its SPEF)::

   u_gridport.gl_wdata[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  328.96  320.73   -8.23 (VIOLATED)
   u_ingress.in_data[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  322.53  322.32   -0.21 (VIOLATED)

Hold buffers in the final DEF (components ``hold*`` of a BUF master): 4,683.

Sign-off with the tile's late views (``signoff run signoff/surat_msm.toml -j 8``; log
``/var/cache/surat-msm/runB2_signoff.log``, not committed)::

   FAIL  slack        40 of 42 items passed, 80 s
           fail hold/func/FF: -0.001441 ns (at least 0), grid_ld_data[20] to u_gridport.gl_wdata[20]$_DFF_P_/D; 1 of 8701 endpoints miss, by 0.001441 ns in all
   FAIL  clocks       14 of 16 items passed, 391 s
           fail slew/func/TT: 116.03 ps (at most 60), u_bank5.wd_data[0]$_DFF_P_/CLK; 9 of 2973 pins over
   PASS  electrical   13 of 13 items passed, 77 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  drc          3 of 3 items passed, 1833 s
   FAIL  record       22 of 23 items passed, 0 s
           fail cell_area_um2: 3177.3, recorded as 3285.3 (within 65.7)
   SIGNOFF FAIL surat_msm (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

and in its figures ``setup_slack_ns=0.016272 hold_slack_ns=-0.001441`` and ``power_mw=231.06``
(``runs/build-b/signoff_surat_msm.txt``; ``record`` compares with the release's
``runs/signoff.csv``, which this build's smaller cell area leaves more than 2% away)

The timing group with the tile's early views (``--only timing``, log
``runB2_signoff_early.log``)::

   figures: period_ns=0.943 setup_slack_ns=0.016272 hold_slack_ns=-0.001441 timed_endpoints=17794 exceptions=14 excepted_endpoints=732 max_delays_ns=10.943
   SIGNOFF FAIL surat_msm (not signed off): 6 passed; failed: slack, clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, power, ir, rebuilt, levels, faults, record

Flat timing across both levels (``make flat``, ``make flat-check``; summary of that build, not
committed)::

   setup worst slack                      21.46 ps  PASS  u_gridport.gd_sel[0]$_SDFFCE_PP0P_/D
   hold worst slack                       -2.24 ps  FAIL  u_gridport.gl_wdata[20]$_DFF_P_/D; 1 violating, TNS -2.2 ps
   clock skew                             77.98 ps  PASS  23536 flip-flops, late arrival 451.71 to 529.69 ps
   clock insertion delay                 529.69 ps  PASS
   hold worst slack                       -3.97 ps  FAIL  u_gridport.gl_wdata[20]$_DFF_P_/D; 1 violating, TNS -4.0 ps

(the first four at SS, the last at FF). The tile's sign-off on the same build::

   SIGNOFF PASS msm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Diagnosis
=========

The second repair after the legaliser brought the repair's view back to +20.0 ps, but the
extracted result still lost 28.2 ps at FF and 35.0 ps at SS at two input-port paths (a
``grid_ld_data`` bit into the grid port, ``scan_in[16]`` into the ingress's scan input); every
other endpoint keeps at least +12.3 ps. Sign-off's extraction and flat timing read only the grid
port's path below zero (-1.44 ps and -3.97 ps at FF); the ingress's scan input reads at least 0
there. The round of record 025 (the global router's estimate of
the changed nets, every net routed again) lost 10 to 13 ps. The cause at those two paths is not
established in full. Both start at an input port whose net the hold repair split. A session on the
final database, timing ``grid_ld_data[20]`` to ``u_gridport.gl_wdata[20]`` at FF once on the
placement's estimate of every net and once on the final extraction, read the port's own stage (the
SDC's driving cell into the port's net) as::

   22.26   50.46  377.90 v grid_ld_data[20] (in)      (placement's estimate: 22.26 fF, 50.46 ps)
   16.25   31.24  298.78 v grid_ld_data[20] (in)      (extraction: 16.25 fF, 31.24 ps)

so the estimate of the port's net, which the repair used for the net it had made, puts 6 fF more
on the driving cell and 19 ps more delay on the data than the routed net has; the rest of the
28 ps is not yet accounted for (in that session the clock nets were estimated too, unlike in the
ECO, so its other differences do not carry over).

Fix
===

None yet. The release 1.2 work stays open (README, State).

Figures
=======

=======================================  ========================  ========================
figure                                   release 1.1 (record 025)  build B, this record
=======================================  ========================  ========================
top setup at SS, sign-off                +11.0 ps                  +16.27 ps (either view set)
top setup at SS, flat                    +11.68 ps                 +21.46 ps
top hold, sign-off (FF)                  +8.1 ps                   -1.44 ps (1 endpoint)
top hold, flat (SS / FF)                 +11.02 / +8.07 ps         -2.24 / -3.97 ps
clock skew, flat (SS)                    66.09 ps                  77.98 ps
insertion delay, flat (SS)               513.54 ps                 529.69 ps
clock slew at TT, sign-off               39.6 ps                   116.03 ps at 9 pins (fail)
top cells, final                         25,858                    24,069
hold buffers, final                      6,518                     4,683
ECO nets routed                          22,455                    5,252
top's own power, TT workload             114.38 mW                 115.26 mW
of it the clock network                  6.25 mW                   7.46 mW
of it hold buffers                       1.54 mW                   0.95 mW
=======================================  ========================  ========================

Power by class: ``runs/build-b/power.txt`` (``flow/lib/power_breakdown.py`` on this build's
sign-off). The top's own power rose by 0.88 mW, the clock network's by 1.21 mW (750 cells against
703: the far branches', the groups' feed and delay buffers), the hold buffers' fell by 0.59 mW.

The clock slew: the gated tree's leaf ``clknet_leaf_31_gclk`` (a BUFx24 at x 257.8 um) drives
two registers of ``u_bank5`` 80 um from it (``wd_data[0]`` and ``[2]``, at x 176 to 179 um)
beside seven of ``u_bank6``; the ECO's leaf mending, bound 55 ps at SS on its own view, mended no
leaf. Why its view stayed under the bound where sign-off reads 116 ps at TT is not established.
