============================================================
013: ECO round stops with EST-0104 after the clock leaf copy
============================================================

:Runs: ``make surat_msm-final`` (eco stage, log ``build/logs/top-final2.log``); a second ECO round
       on a copy of the ECO'd top (``build/exp/r2_stage.tcl``, log ``build/exp/r2.log``)
:Commit: 64785c7 (fix; "a net made by odb stops the estimator, EST-0104" in its message)
:Date: 2026-12-22, logs last written 18:42 and 19:58 UTC
:Settings: ``flow/surat_msm/eco.tcl`` (hold margin 20 ps, slew 15 %, cap 10 %, clock leaf slew
           55 ps); ``r2_stage.tcl`` calls ``msm::eco::round 2 20 15 10 55``

What was run
============

* 18:42 UTC: the eco stage rerun after record 012, with the clock leaves mended first in the
  round: a leaf driver with no larger drive got a copy of itself, made with OpenDB calls, beside
  half of its sinks; the repairs were to come after.
* 19:58 UTC: a second round (``msm::eco::round 2``) on a copy of the top that the eco stage of
  record 014 had left (``build/exp/top_r2``).

Tool lines
==========

``build/logs/top-final2.log`` (lines 56 to 62)::

   MSM: eco: round 1, before (extracted): slow setup 9.5 hold -0.2, fast setup 163.4 hold -10.3 ps; hold misses 32
   MSM: eco: clock leaf clknet_leaf_26_clk_regs: slew 77.3 ps at u_counters.cnt_pass\[27\]$_SDFFE_PP0P_, BUFx24_ASAP7_75t_L has no larger drive; a copy of it beside them drives 5 of its sinks
   MSM: eco: clock leaves mended: 1
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_stage.tcl, 24 EST-0104
   make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 1
   make: *** [Makefile:104: /work/main/build/flow/surat_msm/stamp/eco.done] Error 2

``build/exp/r2.log`` (lines 52, 53, 1053 and the last three)::

   MSM: eco: round 2, before (extracted): slow setup 21.4 hold 21.7, fast setup 176.5 hold 0.3 ps; hold misses 0
   [WARNING EST-0026] Missing route to pin hold15099/A in net _00173_.
   [WARNING EST-0026] message limit (1000) reached. This message will no longer print.
   [ERROR EST-0104] inconsistent parasitics state
   Error: r2_stage.tcl, 24 EST-0104
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

Diagnosis
=========

The comment in ``msm::eco::round`` (``flow/lib/eco.tcl``, commit 64785c7): "a leaf split by odb (a
net that the parasitics estimator did not make) stops the estimator's next update (EST-0104)".
The copy's new clock net was made outside the estimator, and ``repair_design``, which came next,
updates the estimate.

For the second round the history records no diagnosis. Its 1,000 ``EST-0026`` warnings ("Missing
route to pin ...") name pins of the first round's hold buffers. The top's ``flow/surat_msm/eco.tcl``
runs one round.

Fix
===

Commit 64785c7: the clock leaves are mended last in the round, after ``repair_design`` and
``repair_timing -hold``, which touch no clock net.

Figures
=======

None: both runs stopped before the round's repairs. After the fix the round ran through (record
014: "clock leaves mended: 1" after the hold repair, ``build/logs/top-final3.log`` line 456).
