==========================================================================
014: First full sign-off of the ECO'd top: router patches lost, clock slew
==========================================================================

:Runs: ``make surat_msm-final`` (eco and final stages, log ``build/logs/top-final3.log``); then
       ``signoff run signoff/surat_msm.toml`` into ``build/signoff/top-r1`` (log
       ``build/logs/signoff-top-r1.log``)
:Commit: 64785c7 (fixes; "A first full sign-off of the ECO'd top passed slack, electrical and ir
         (1.36%)" in its message)
:Date: 2026-12-22, logs last written 19:42 UTC (flow) and 20:25 UTC (sign-off)
:Settings: ``flow/surat_msm/eco.tcl`` as in record 012; the global router's estimate made before
           the extraction (record 012's fix; the log has no ``EST-0027`` warning) and the clock
           leaves mended last (record 013's fix)

Tool lines
==========

``build/logs/top-final3.log`` (lines 454 to 456, 476, 477, 925, 997, 998)::

   [INFO RSZ-0032] Inserted 223 hold buffers.
   MSM: eco: clock leaf clknet_leaf_26_clk_regs: slew 77.3 ps at u_counters.cnt_pass\[27\]$_SDFFE_PP0P_, BUFx24_ASAP7_75t_L has no larger drive; a copy of it beside them drives 5 of its sinks
   MSM: eco: clock leaves mended: 1
   MSM: eco: cells new 2449, resized or moved 27, removed 0; nets with a new, resized or moved cell 4891
   MSM: eco: signal nets whose wires are routed again: 24620
   [INFO DRT-0199]   Number of violations = 0.
   MSM: eco: round 1, after (extracted): slow setup 21.4 hold 21.7, fast setup 176.5 hold 0.3 ps; hold misses 0
   write_db /work/main/build/flow/surat_msm/results/asap7/surat_msm/base/5_route.odb

``build/logs/signoff-top-r1.log`` (lines 20, 41, 51, 70, 91)::

           fail pending/*: nothing fails under the pending row surat_msm:slack: remove the row
           fail slew/func/TT: 78.007 ps (at most 60), u_counters.cnt_pass[27]$_SDFFE_PP0P_/CLK; 1 of 2973 pins over [open: clock slew at TT 62.4 ps against 60 ps at one flop, u_broadcast.g_col[2].col_off[36]$_DFF_P_/CLK (1 of 2,973 pins); the leaf buffer is to be resized in the ECO stage]
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 95.157 um, on M2 at 357.954 96.237 um, on M2 at 262.194 97.083 um, on M2 at 176.694 119.385 um, on M2 at 200.634 161.883 um
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL surat_msm (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, faults

The same run's ``routing`` check failed on Corner_Spacing markers on M2 to M7 and Min_Area
markers on M2 to M6 (23,095 Min_Area markers on M2 alone), and its report
(``build/signoff/top-r1/report.json``) gives the drop: VDD 1.3617 %, VSS 1.1673 % (at most 1.4).

The clock net of ``cnt_pass[27]`` after the round, ``build/exp/clk.tcl`` on ``6_final.odb``
(``build/flow/surat_msm/logs/asap7/surat_msm/base/clk.log``, 20:29 UTC; locations in nm)::

   CLK net clknet_leaf_26_clk_regs inst at 12528 217350
     u_counters.cnt_pass\[27\]$_SDFFE_PP0P_ CLK 12528 217350 SDFHx1_ASAP7_75t_L
     clkbuf_leaf_26_clk_regs Y 112158 182250 BUFx24_ASAP7_75t_L

Diagnosis
=========

* slack, electrical, ir: pass; they fail only because their rows were still in
  ``signoff/pending`` ("remove the row").
* routing, drc, lvs: the round wrote the database after its closing extraction, and
  ``extract_parasitics`` drops the detailed router's patches from the session's database, so the
  database and its GDS lost five M2 shapes (comment of ``msm::eco::report_after`` in
  ``flow/lib/eco.tcl``, commit 64785c7).
* clocks: the copy of the leaf driver took the half of the sinks on one side of their median, not
  ``cnt_pass[27]``, which stayed on the old driver about 135 um away (99.6 um in x, 35.1 um in y):
  78.0 ps of slew at TT against 60 ps.
* record: the cell area grew with the ECO (3,157.5 to 3,410.3 um2) against the recorded figure.

Fix
===

Commit 64785c7: the database is written before the closing extraction (``msm::eco::report_after``
runs after ``orfs_write_db``); a sink more than 30 um from its leaf driver gets a copy of the
driver beside it, driving it and the leaf's sinks within 10 um; the bump array is centred on the
die. The pending rows were emptied before the run of record 015.

Figures
=======

=========================  ==============  ==============  ===============
sign-off item              this run        record 015      limit
=========================  ==============  ==============  ===============
setup, SS                  +21.4 ps        +19.3 ps        >= 0
hold, all corners          +0.3 ps         +10.1 ps        >= 0
clock slew, TT             78.0 ps         31.9 ps         60 ps
drop, VDD / VSS            1.36 / 1.17 %   1.36 / 1.17 %   1.4 %
GDS wires missing          5               0
verdict                    SIGNOFF FAIL    SIGNOFF PASS
=========================  ==============  ==============  ===============
