==============================================================================================
036: Build D: the ECO's touch-up pass and ports' allowance close flat hold; setup -10.3 ps
==============================================================================================

:Runs: build D, in build C's clone and build folder (record 034; ``/tmp/runC``,
       ``/var/cache/surat-msm/C-build``), the routed database of build C kept: probes on
       ``5_3_fillcell.odb`` with the ECO's extraction ``5_4_eco_in.spef`` (ORFS's ``run`` target,
       ``CORNERS='slow fast'``, the top's PLATFORM_TCL, 7 threads; scripts in ``/tmp``, not
       committed); ``make surat_msm-final FLOW_CPUS=8-14 FLOW_THREADS=7`` with the ECO of commit
       ab580d5 (about 22:05 to 23:12 UTC); ``make flat flat-check`` on its final database
       (23:19 to 23:30). Probes on the round's ``5_route.odb`` (copied aside before the touch-up
       overwrote it) with the touch-up's extraction, for the setup loss
:Commits: c3ffe50 (the excerpts in ``runs/build-d/``), ab580d5 (the ECO that ran), 1927af5 (the
          touch-up's threshold swaps, tried on the copied round by a probe)
:Date: 2026-12-24, 22:00 to 23:30 UTC

What was run
============

Record 034's flat timing missed hold at two port paths, -0.16 ps at SS (``grid_ld_data[34]`` to
``u_gridport.gl_wdata[34]``) and -2.11 ps at FF (``scan_in[16]`` to ``u_ingress.in_data[41]``'s
scan input), where the top's sign-off read +4.9 and +2.67 ps. Probes on the routed database
before the ECO read where those paths lost their hold; the ECO of ab580d5 then added the ports'
allowance (12 ps off the ``clk`` ports' minimum input delays in the ECO's sessions) and a
touch-up pass (hold on the round's result, extracted again in a session of its own).

Tool lines
==========

Probe on ``5_3_fillcell.odb`` with ``5_4_eco_in.spef`` (the flow's SDC, 5_route.sdc)::

   Startpoint: grid_ld_data[34] (input port clocked by clk)
             20.78    3.52  428.60 ^ u_bank4.a1_addr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      19.15   97.45   33.16  481.44 v input632/Y (BUFx2_ASAP7_75t_L)
            177.19   48.11  529.55 v u_gridport.gl_wdata[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             29.21   slack (MET)                                 (slow)
             16.49    3.81  277.10 ^ u_bank4.a1_addr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   (fast)
   Startpoint: scan_in[16] (input port clocked by clk)
                             -6.11   slack (VIOLATED)                            (slow)
                             -6.99   slack (VIOLATED)                            (fast)

the same paths' hold on the placement's estimate in place of the extraction (slack in ps,
slow/fast): ``grid_ld_data[34]`` 22.8/15.2, ``scan_in[16]`` 23.8/19.9. Build C's sign-off
(``build/signoff/surat_msm/timing/func/SS/hold.rpt``) and flat timing
(``build/flat/results/func_ss_paths.txt``) for ``grid_ld_data[34]``::

   0.0000    0.4234   ^ u_passctl.st_busy$_SDFFE_PN0P_/CLK              (sign-off, reference register)
   1   13.7131    0.0704    0.0321    0.4751 v input632/Y (BUFx2_ASAP7_75t_L)
                                        0.0049   slack (MET)
   0.00  418.32   ^ u_bank1.a2_data[8]$_DFF_P_/CLK                      (flat timing, reference register)
   -0.16   slack (VIOLATED)

and at FF flat timing's reference register for ``scan_in[16]`` was
``u_tile3/u_lanes.g_lane[2].u_lane.c_q[25]$_DFF_P_/CLK`` at 271.28 ps, sign-off's
``u_bank7.wr_data[7]$_DFF_P_/CLK`` at 276.1 ps. The net ``net631`` (``input632`` to the register,
about 100 um) in the extractions: 0.018696 pF before the ECO (``5_4_eco_in.spef``), 0.0132542 pF
in build C's final SPEF, with the same cells at the same places.

Build D's ECO (``runs/build-d/eco.txt``)::

   ports' minimum input delays against clk lowered by 12.0 ps (215 ports) in every figure and repair of this session
   round 1, before (extracted): slow setup 10.6 hold -18.1, fast setup 184.0 hold -19.0 ps; hold misses 154; slew misses 39, capacitance misses 0
   cells new 2973, resized or moved 79, removed 2; nets with a new, resized or moved cell 5728
   after the ECO (extracted): slow setup -13.5 hold 5.5, fast setup 159.6 hold 1.6 ps; hold misses 0; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 15.1, fast 18.4 ps
   run time 32.6 min
   touch-up, before (extracted): slow setup -13.5 hold 5.5, fast setup 159.6 hold 1.6 ps; hold misses 0; slew misses 0, capacitance misses 0
   cells new 11, resized or moved 0, removed 0; nets with a new, resized or moved cell 18
   after the ECO (extracted): slow setup -10.3 hold 15.3, fast setup 162.6 hold 13.7 ps; hold misses 0; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 1.8, fast 1.8 ps
   run time 26.8 min

Final stage and flat timing (``runs/build-d/final.txt``, ``runs/build-d/flat_summary.txt``)::

   setup: worst slack -10.3 ps, total negative slack -60.2 ps; hold: worst slack 11.5 ps (flow SDC: scan_en free, its own paths over one shift period)
   setup worst slack                      -0.44 ps  FAIL  u_gridport.gd_sel[2]$_SDFFCE_PP0P_/D; 1 violating, TNS -0.4 ps
   hold worst slack                       16.10 ps  PASS  u_gridport.gl_wdata[54]$_DFF_P_/D
   hold worst slack                       10.60 ps  PASS  u_tile7/u_wform.xb[25]$_DFFE_PP_/SI     (func ff)

Probe on the round's ``5_route.odb`` with the touch-up's extraction, the worst setup path (slow)::

   1    5.3   29.1   14.2  933.7 v grid_dr_ready (in)
   1   24.9   14.6   32.4  966.1 v wire9518/Y (BUFx10_ASAP7_75t_L)
              164.4   54.0 1020.1 v wire9517/A (BUFx10_ASAP7_75t_L)
   1    8.0   25.6   60.1 1080.2 v wire9517/Y (BUFx10_ASAP7_75t_L)
                            -13.5   slack (VIOLATED)

where build C's sign-off (``setup.rpt``, SS) had ``27.3242 0.0321 0.0351`` at ``wire9518/Y`` and
``7.9896 0.0228 0.0841`` at ``wire9517/Y`` (the stage from ``wire9518`` to ``wire9517``'s output:
84.1 ps against 114.1 ps here). Before the ECO the port net had 39.3 fF and 311.5 ps of slew at
``input604/A`` (the slow corner's limit 320 ps, the round's ``repair_design`` target 240 ps).
The touch-up's threshold swaps (``msm::eco::speed_up_setup`` of 1927af5), run by a probe on that
database and extraction::

   setup -13.5 ps at slow: wire9517 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL (60.1 ps on the worst path)
   setup 12.6 ps at slow: no cell of the worst path has a faster threshold voltage left
   P7 swaps 18 in 1395 ms
   P7 fresh: setup slow 12.585377235136997 hold fast 13.558543231260758 hold slow 17.484014306264562

(the last line from a fresh session reading the swapped database and the same extraction).

Diagnosis
=========

* Port-path hold in flat timing: the reference register of the port budgets. Sign-off and flat
  timing choose it themselves, nearest the mean clock arrival in their own timing (flat timing's
  mean includes the tiles' 20,696 registers); the flow's SDC keeps the one chosen when the tree was
  built. Its early arrival stood up to 10.3 ps (SS) and 5.8 ps (FF) later than flat timing's, so
  the ECO rated every port path's hold that much above flat timing.
* The round's loss on port paths: a kept net on a port path was rerouted by the round's detailed
  router (``net631``: 18.7 to 13.3 fF, 17 ps faster at SS), and on the bare port
  ``scan_in[16]`` the placement's estimate rated the path 30 ps slower than its extraction.
* With the touch-up, hold ended at +15.3/+13.7 ps on the flow's extraction with the allowance,
  +16.10/+10.60 ps in flat timing: the touch-up's 11 cells lost 1.8 ps against its view.
* Setup: the round's ``repair_design`` split the long port net ``grid_dr_ready`` into 20 um and
  110 um stretches (``wire9518``, ``wire9517``), as in build C, but this time the 110 um net was
  routed with 54 ps of wire delay against about 30 ps in build C; setup at SS fell to -13.5 ps on
  the round's extraction (-10.3 ps after the touch-up's reroute, -0.44 ps in flat timing, whose
  reference register differs). Which layers the router gave that net was not read.

Fix
===

ab580d5: the ports' allowance and the touch-up pass (hold). 1927af5: the touch-up first moves
cells of the worst setup path at SS to their faster threshold-voltage twin of the same layout,
on the extracted wires, before its hold repair; on build D's round that took setup from -13.5 to
+12.6 ps with 18 cells, and the path's cells are then all SLVT, so the rest of its delay is the
110 um net. Build E (record 037) runs the stage with it.

Figures
=======

=======================================  ======================  ========================
figure                                   build C (record 034)    build D (this record)
=======================================  ======================  ========================
ECO new cells (round + touch-up)         2,766                   2,973 + 11
ECO result, extracted, slow setup        +15.8 ps                -10.3 ps
ECO result, extracted, hold slow / fast  +10.6 / +4.1 ps         +15.3 / +13.7 ps (allowance in)
final stage, setup / hold at SS          +15.8 / +2.5 ps         -10.3 / +11.5 ps
top cells, final                         23,956                  24,174
flat setup at SS                         +28.48 ps               -0.44 ps
flat hold, SS / FF                       -0.16 / -2.11 ps        +16.10 / +10.60 ps
flat skew, insertion (SS)                71.91 ps, 529.08 ps     71.80 ps, 528.87 ps
=======================================  ======================  ========================
