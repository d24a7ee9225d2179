=======================================================================
019: Top ECO with setup repair: ir fails at 1.80 %, flat setup -15.9 ps
=======================================================================

:Runs: the top's eco and final stages (``build/logs/s5_iter4.log``, on record 018's route);
       flat timing across both levels (log ``build/logs/s5_flat.log``);
       the top's sign-off (``build/logs/s5_signoff_top.log``)
:Commits: b383095 (the flow that ran: "ECO round repairs setup with 5 ps of margin before hold"
          in its message; e489498's clock rerouting included), 3961afd (excerpts ``runs/surat_msm/eco.txt``,
          ``runs/surat_msm/final.txt``, ``runs/flat/summary.txt``; ``signoff/pending`` rows
          ``surat_msm:ir`` and ``flat:func_ss:setup``)
:Date: 2026-12-23; eco excerpt 01:59 UTC, final excerpt 02:05 UTC, flat paths written 02:31 UTC
       and its log 02:37 UTC, sign-off log last written 02:57 UTC. The table's rows give the day
       only: they name b383095, whose flow ran, and the runs came after it.
:Settings: ``flow/surat_msm/eco.tcl`` (hold margin 20 ps, slew 15 %, cap 10 %, clock leaf slew
           55 ps); setup repaired first with 5 ps of margin (``flow/lib/eco.tcl``, b383095)

What was run
============

The eco stage again on the routed top of record 018's run (its inputs changed with b383095), the
final stage, then flat timing of both levels' final netlists and SPEF (the tile of record 016),
and the top's full sign-off.

Tool lines
==========

Eco and final, ``build/logs/s5_iter4.log`` (lines 57, 164, 176, 177, 437, 458 to 460, 1045, 1118,
1401, 1402; lines 57 and 1118 are lines 4 and 9 of ``runs/surat_msm/eco.txt``)::

   MSM: eco: round 1, before (extracted): slow setup -1.6 hold -4.8, fast setup 208.7 hold -9.9 ps; hold misses 18
   [INFO RSZ-0038] Inserted 15 buffers in 30 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 2519 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 97 hold buffers.
   MSM: eco: cells new 2232, resized or moved 30, removed 0; nets with a new, resized or moved cell 4451
   MSM: eco: clock nets whose terminals an edit changed: 0
   MSM: eco: signal nets whose wires are routed again: 23438
   [INFO DRT-0199]   Number of violations = 0.
   MSM: eco: after the ECO (extracted): slow setup 10.3 hold 17.8, fast setup 211.1 hold 6.8 ps; hold misses 0
   MSM: functional mode (scan_en held low): setup worst slack 10.3 ps, total negative slack 0.0 ps; hold worst slack 2.8 ps
   MSM: clock arrival at flip-flop clock pins of clk (slow corner, late): 451.0 to 523.2 ps (spread 72.2 ps), 2840 flip-flops

The final excerpt (``runs/surat_msm/final.txt`` line 3) gives 25,955 cells. The ``RSZ-0032``
count (97) is not the number of hold buffers: 2,232 new cells less the 15 buffers of
``repair_design`` leave 2,217, the figure of Surat-MSM: physical implementation, section ECO size
by cause (commit 3961afd), which counts them between the databases.

Flat timing, ``runs/flat/summary.txt`` (lines 16, 17, 29, 31, 40, 107, 108)::

     setup worst slack                     -15.92 ps  FAIL  u_gridport.gd_sel[0]$_SDFFCE_PP0P_/D; 6 violating, TNS -25.9 ps
     hold worst slack                       22.33 ps  PASS  u_bank4.a2_addr[0]$_DFF_P_/SI
     clock skew                             79.97 ps  PASS  23536 flip-flops, late arrival 451.02 to 530.99 ps
       spread ps: top 72.2, u_tile0 22.3, u_tile1 22.3, u_tile2 22.3, u_tile3 22.3
     hold worst slack                        2.34 ps  PASS  u_bank7.u_mem.u_set0/ren_in
   result: FAIL, 1 findings:
     func ss: setup worst slack -15.92 ps

(lines 16 to 31 at SS, line 40 at FF, functional mode). The worst path,
``build/flat/results/func_ss_paths.txt`` (lines 6, 7, 49, 50, 109)::

   Startpoint: grid_dr_ready (input port clocked by clk)
   Endpoint: u_gridport.gd_sel[0]$_SDFFCE_PP0P_
                    16.13    0.47  507.30 ^ u_tile6/u_lanes.g_lane[1].u_lane.dig_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           425.00  932.30 v input external delay
                                   -15.92   slack (VIOLATED)

Sign-off, ``build/logs/s5_signoff_top.log`` (lines 19, 52, 53)::

   PASS  slack        42 of 42 items passed, 200 s
   FAIL  ir           1 of 2 items passed, 746 s
           fail drop/VDD: 1.7999 % (at most 1.4), 12.6 mV at clkbuf_4_6__f_gclk (175.824, 166.59)

The finished run (``runs/surat_msm/signoff.txt``, the same log) ends::

   SIGNOFF FAIL surat_msm (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup_slack_ns=0.002267, hold_slack_ns=0.006766 and power_mw=230.01 in its figures line; drc
passed after 2,405 s.

Diagnosis
=========

* ir: ``signoff/pending`` row ``surat_msm:ir`` (commit 3961afd): the drop "was 1.36% before the
  clock leaves were raised to the 95th percentile of the top's registers (432 BUFx2 delay
  buffers, 332 on the gated tree)", the worst point being "the gated tree's buffers in the spine
  centre". The 432 buffers are those of record 017's fix (``build/logs/s5_iter3.log`` line 458:
  100 on the free tree, 332 on the gated tree). Record 015's worst point was the same buffer,
  ``clkbuf_4_6__f_gclk``, at 1.36 %. That row was rewritten after this record's first version:
  the power by class (``runs/surat_msm/power.txt``, ``make power-breakdown`` on this build) puts
  the clock network at 6.25 mW against 5.98 mW in the build of 64785c7, too little to explain the
  rise alone. Sign-off's VDD voltage map (``build/signoff/surat_msm/ir/VDD.voltage.csv``, read with
  a short script) has its lowest points, 0.6874 V, at ``clkbuf_4_6__f_gclk`` and ``clkload55``
  (175.824, 166.59) um and at the row-end cells of rows 610 to 613 beside them, with the delay
  buffers ``msm_clk_leaf_20177_0`` to ``_3`` at 0.6894 V: the west end of those rows beside the
  register file of ``u_bank5``, where the rails are fed from one side.
* flat setup: the SDC's port budgets count from the mean clock arrival at the registers of the
  port's clock (``constraints/surat_msm.func.sdc``, comment above ``at_mean_arrival`` and lines
  64 and 72: ``set clk_at [at_mean_arrival clk]``, ``set_input_delay {*}$clk_at -max 425`` on
  ``grid_dr_ready``). The procedure, which the SDC sources from the sign-off tool, leaves out
  only registers inside hard blocks of the database, and the flat sessions have none, so the
  mean is taken over every register they see: 23,536 flip-flops, 20,696 of them in the tiles
  (8 x 2,587) and 2,840 the top's own on ``clk``. The reference pin it chose in flat timing is a tile register clocked at 507.30 ps
  (the path above). ``signoff/pending`` row ``flat:func_ss:setup`` (commit 3961afd): the tiles'
  registers are "centred on the top's 95th percentile", "while sign-off's top run and the
  hand-off SDC count from the top's own registers (top sign-off slack passes)".

Fix
===

None yet. Both are open in ``signoff/pending`` (commit 3961afd): for ir "a denser grid over the
spine centre or fewer delay buffers there, both a rebuild from the floorplan or the tree"; for
flat setup "not yet decided: centre the tiles on the top's mean, or time the flat ports against
the hand-off SDC's reference register".

Figures
=======

=====================================  ================  ================
figure                                 record 015        this run
=====================================  ================  ================
ECO before: slow setup / fast hold     +9.5 / -10.3 ps   -1.6 / -9.9 ps
ECO after: slow setup / fast hold      +19.3 / +10.1 ps  +10.3 / +6.8 ps
ECO new cells                          2,449             2,232
final: setup / hold at SS, ps          +19.3 / +8.1      +10.3 / +2.8
final: top spread at SS, ps            73.5 (flat)       72.2
cells                                  27,579            25,955
flat: clock skew, ps                   105.2 FAIL        80.0 PASS
flat: hold, SS / FF, ps                -8.8 / +1.8       +22.3 / +2.3
flat: setup at SS, ps                  +19.3             -15.9 FAIL
drop VDD, %                            1.36              1.80 FAIL
sign-off verdict                       PASS (29)         none in the log
=====================================  ================  ================
