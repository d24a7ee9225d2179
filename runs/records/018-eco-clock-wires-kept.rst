======================================================================
018: ECO keeping the clock nets' wires: 41,592 violations, DRT-0206
======================================================================

:Run: the top's cts, route and eco stages in ``build/logs/s5_iter3.log`` (the cts stage is
      record 017's fix); the eco stage from line 2082 on
:Commits: d20a579 (the flow that ran: "untouched clock nets keep their wires" in its message),
          e489498 (fix; "keeping the wires of the untouched clock nets left 41,592 violations after
          the router's first pass and stopped it with DRT-0206 on 15 of them" in its message)
:Date: 2026-12-23; route excerpt 00:33 UTC, log last written 00:52 UTC
:Settings: ``flow/surat_msm/eco.tcl`` (hold margin 20 ps, slew 15 %, cap 10 %, clock leaf slew
           55 ps), as in record 014

What was run
============

The ECO round of d20a579 on the routed top: its repairs, then every signal net's detailed wires
destroyed and routed again from the incremental global route's guides, except the clock nets that
no edit had touched, which kept their wires (so that the balanced clock stayed as routed).

Tool lines
==========

``build/logs/s5_iter3.log`` (lines 2137, 2527, 2719, 2738, 2740, 2743, 2745, 2755, 6453 to
6456)::

   MSM: eco: round 1, before (extracted): slow setup -1.6 hold -4.8, fast setup 208.7 hold -9.9 ps; hold misses 18
   MSM: eco: signal nets whose wires are routed again: 22706; clock nets that keep their wires: 734
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 41592 violations.
   Error: msm_clk_leaf_20111_2_y 2 pin not visited #guides = 6
   Error: msm_clk_u_bank5_y 1 pin not visited #guides = 29
   Error: clknet_4_15__leaf_gclk 9 pin not visited #guides = 93
   Error: checkConnectivity break, net msm_clk_leaf_20326_2_y
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco_stage.tcl, 24 DRT-0206
   make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 1
   make: *** [Makefile:106: /work/main/build/flow/surat_msm/stamp/eco.done] Error 2

Lines 2740 to 2754 name 15 nets with pins not visited, all clock nets (``clknet_*``,
``msm_clk_*``); the log has 15 ``checkConnectivity break`` lines, one for each.

The previous ECO, which routed every net again (record 015's eco stage, 64785c7,
``build/logs/top-final4.log`` lines 689 and 691)::

       Completing 100% with 5148 violations.
   [INFO DRT-0199]   Number of violations = 7203.

Diagnosis
=========

The comment of ``msm::eco::release_all_wires`` (``flow/lib/eco.tcl``, commit e489498): "a round
that kept the wires of the 734 clock nets no edit touched (so that the clock stayed as balanced)
ended its router's first pass with 41,592 violations against 7,203 and then stopped with DRT-0206
on 15 of those clock nets, whose kept wires the router had broken (build of commit d20a579)". The
same account is in Surat-MSM: physical implementation, section Flow (commit e489498). Compared
stage for stage, the count at the end of the 0th iteration was 41,592 against 5,148; 7,203 is
the previous run's DRT-0199 count after that iteration, which this run did not reach.

Fix
===

Commit e489498: the ECO destroys and routes again the wires of every net, clock nets included, as
before d20a579; it reports the clock nets whose terminals an edit changed.

Figures
=======

None after the ECO: the run stopped in the detailed router. Before the round (extracted): slow
setup -1.6 ps, fast hold -9.9 ps, 18 hold misses. The route stage before it (line 1919
``Number of violations = 0``; lines 2078 and 2079): setup +23.0 ps, hold +6.7 ps, spread
46.0 ps at SS. With the fix the next round routed clean (record 019).
