===============================================================================================
034: Build C: both levels SIGNOFF PASS with the port-net and clock-wire ECO; flat hold -2.11 ps
===============================================================================================

:Runs: build C, in a clone of commit 5928988 with an empty build folder (``/tmp/runC``, build
       folder ``/var/cache/surat-msm/C-build``; logs there and in ``/var/cache/surat-msm/``, not
       committed), 8 threads on processors 0 to 7: ``make msm_tile-abstract surat_msm-synth``
       (15:50 to 16:36 UTC), ``make signoff-tile FLOW_CPUS=8-14 FLOW_THREADS=7
       SIGNOFF_FLAGS=--record`` (16:38), ``make surat_msm-final`` (16:38 to 18:09, with the ECO of
       commit 9c1084e, pulled into the clone at 16:23, before any stage that reads it); on its
       final database ``signoff run signoff/surat_msm.toml --only timing,electrical`` with the
       late views and ``--only timing`` with the early views. Then commit 1f23f8c pulled in,
       ``make surat_msm-final`` again (the eco and final stages, 18:37 to 19:11), ``signoff run
       --only timing``, and ``make signoff`` (19:13 to 20:13 UTC, stopped by flat-check). The commits between 5928988 and
       1f23f8c change no input of a stage before the ECO (the bench, documents, run records and
       the ECO's own scripts), so the stages that ran before their pull are those a clean checkout
       of 1f23f8c runs
:Commits: 270ac86 (the excerpts in ``runs/build-c/``), 1f23f8c (the ECO that made the final
          database), 9c1084e (the first ECO)
:Date: 2026-12-24, 15:50 to 20:13 UTC

What was run
============

A full build of both levels from an empty build folder on the flow of 5928988 (tile pairs with
the 4 ps margin and the top's derates, the clock plan of record 030, the ECO of changed nets), the
first since the machine was replaced, with two changes to the top's ECO made during it: the ports'
nets kept during hold repair and the clock leaves of gated trees (9c1084e), then long clock wires
repeated and ports whose own net reaches a register repaired alone with a port margin (1f23f8c).
The tile's stages repeat record 025's figures exactly (final 31,821 cells, setup +105.2 ps, hold
+10.4 ps in the flow's excerpt; ``runs/signoff.csv`` unchanged by its ``--record`` run).

Tool lines
==========

The first ECO (9c1084e; ``runs/build-c/eco_first.txt``)::

   hold repair with the 272 input ports' nets kept as routed: worst hold -7.0 ps on the repair's view, 1 misses
   hold repaired again with the ports' nets free: worst hold 20.0 ps, 0 misses
   clock leaves mended: 0
   after the ECO (extracted): slow setup 16.1 hold 10.6, fast setup 188.5 hold 4.1 ps; hold misses 0; slew misses 1, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 18.6, fast 15.9 ps

and on its final database, sign-off with the late views (``--only timing,electrical``)::

   FAIL  electrical   7 of 13 items passed, 54 s
           fail slew/func/SS: 1 pins over; worst msm_clk_u_bank7_wclk_delay_0/A 0.3538 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 129 s
   figures: period_ns=0.943 setup_slack_ns=0.018452 hold_slack_ns=0.002943 ...

The second ECO (1f23f8c; ``runs/build-c/eco.txt``, 24.9 min)::

   clock net msm_clk_u_bank7_wclk_feed_y: slew 353.1 ps at msm_clk_u_bank7_wclk_delay_0/A; repeater eco_clock_repeater_1 (BUFx12f_ASAP7_75t_L) halfway to its 1 sink(s) farther than 50 um from the driver msm_clk_u_bank7_wclk_feed
   hold repair with the 272 input ports' nets kept as routed: worst hold -7.0 ps on the repair's view, 1 misses
   hold repaired on the nets of 1 ports that reach a register under the margin (scan_in[16]), with a margin of 40 ps, every other net kept: worst hold 20.0 ps, 0 misses
   nets routed again: 0 with their wires destroyed (of them 0 clock nets) and 5365 new or unrouted; 20503 of 25974 signal nets keep their wires; 0 marked nets no longer exist
   after the ECO (extracted): slow setup 15.8 hold 10.6, fast setup 187.6 hold 4.1 ps; hold misses 0; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 18.6, fast 15.9 ps

``make signoff`` on it (``runs/build-c/signoff_msm_tile.txt``, ``signoff_surat_msm.txt``,
``signoff_surat_msm_early.txt``, ``flat_summary.txt``, ``checks_summary.txt``)::

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS surat_msm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL surat_msm (not signed off): 8 passed; not run: lock, design, ...      (timing group, early views)
   figures: ... setup_slack_ns=0.018191 hold_slack_ns=0.002671 ...                         (both view sets)
   RESULT: PASS (0 of 13 items failed)                                                     (make checks)
   tile: 2 of 2 chains pass: PASS                                                          (scan flush; the top's 19 chains pass too)
   hold worst slack                       -0.16 ps  FAIL  u_gridport.gl_wdata[34]$_DFF_P_/D; 1 violating, TNS -0.2 ps     (flat, func ss)
   hold worst slack                       -2.11 ps  FAIL  u_ingress.in_data[41]$_DFFE_PP_/SI; 1 violating, TNS -2.1 ps   (flat, func ff)
   make: *** [Makefile:352: signoff] Error 2

(``lock`` is N/A because the clone has no locked limits beside it; the four-state simulation,
the last step of ``make signoff``, did not run; it passed in the local CI run of 1f23f8c.)

Diagnosis
=========

* Electrical: the clock plan hangs the feed of a register file's clock group on the tree level
  that reaches the group's target; for ``u_bank7``'s write clock that driver stood 237.8 um away
  (``SRAM clock group u_bank7_wclk: fed from delaynet_10_clk (driver 237.8 um away)`` in the tree
  stage's log), and ``repair_design`` does not touch clock nets. The repeater of 1f23f8c mended it
  (sign-off ``electrical`` 13 of 13).
* Clock slew: no gated leaf of this build's tree exceeded the bound, so the gated trees' leaf
  mending did nothing here (``clock leaves mended: 0``); sign-off ``clocks`` passed.
* Hold: keeping the ports' nets cut the loss between the repair's view and the extraction from
  28.2/35.0 ps (build B) to 15.9/18.6 ps, but the loss is still there. Its worst endpoint is
  ``scan_in[16]`` into ``u_ingress.in_data[41]``'s scan input, where the port drives the register
  alone: the pass on its own net put one BUFx2 on it (``hold12255`` in the first ECO,
  ``hold12106`` in the second, at the same delays), after which the repair's view held no
  endpoint under 20 ps, and both ECOs left +2.9 and +2.7 ps at FF at sign-off. The placement
  estimate of that port net and of the buffer's output net (5.27 and 12.67 fF extracted) thus
  reads at least 17 ps more hold than the extraction, and up to 37 ps if the second pass met its
  40 ps there (the endpoint's own slack on the repair's view was not logged); not measured net by
  net. Flat timing reads that endpoint 4.8 ps below
  sign-off (-2.11 against +2.67 ps), and ``u_gridport.gl_wdata[34]`` (a ``grid_ld_data`` path with
  two cells after the port) at -0.16 ps at SS.

Fix
===

None yet for the flat hold. Next: time the ECO's new nets on port paths at extracted-like RC
(a lower wire capacitance for the hold repair's estimate, measured against the extraction of the
unchanged nets), or repair the bare port paths with a delay cell placed beside the register, so
that the port's net keeps its routed length; then ``make signoff`` again.

Figures
=======

=======================================  =====================  ========================
figure                                   build B (record 031)   build C (this record)
=======================================  =====================  ========================
top sign-off verdict                     SIGNOFF FAIL           SIGNOFF PASS (both views)
top setup at SS, sign-off                +16.27 ps              +18.19 ps
top hold, sign-off (FF)                  -1.44 ps               +2.67 ps
top setup at SS, flat                    +21.46 ps              +28.48 ps
top hold, flat (SS / FF)                 -2.24 / -3.97 ps       -0.16 / -2.11 ps
clock skew, insertion (flat, SS)         77.98 ps, 529.69 ps    71.91 ps, 529.08 ps
top cells, final                         24,069                 23,956
hold buffers, final                      4,683                  4,514
ECO new cells, nets routed               2,699, 5,252           2,766, 5,365
ECO hold lost (slow / fast)              35.0 / 28.2 ps         18.6 / 15.9 ps
top's own power, TT workload             115.26 mW              115.21 mW
=======================================  =====================  ========================

The top's power with eight tiles: 231.01 mW (sign-off ``power_mw``; release 1.1: 230.18 mW).
