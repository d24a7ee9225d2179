==============================================================================================
028: Hand-off pairs through the driving cell, at six loads and over the clock's transition
==============================================================================================

:Runs: ``make handoff`` and ``make flat-views`` in a clone on the build of 2026-12-24 (``make
       final`` of commit a3fd6be in /work/main; tile final 02:35 UTC, top 04:02 UTC), three times:
       the hand-off with the code of a8aefe7 and the comparison at 26dbab0; the hand-off at
       9ea3db7, stopped; the hand-off at 4de7b0b and the comparison at 4de7b0b and at c3a3f14;
       ``make -j3 handoff HANDOFF_FLOW_BUILD=... HANDOFF_CPUS=8-14 HANDOFF_THREADS=7``, ``make
       flat-views FV_CPUS=8-14 FV_THREADS=7`` (the first two with ``FV_PATHS``); excerpt
       ``runs/flat/views.txt`` of the last
:Commits: a8aefe7 and 26dbab0 (first), 9ea3db7 (second), 4de7b0b and c3a3f14 (third); excerpt
          committed in e6b6824
:Date: 2026-12-24; first hand-off 04:12 to 04:43 UTC, comparison 04:51 UTC; second hand-off
       04:53 to 05:07 UTC; third hand-off 05:08 to 05:35 UTC, comparisons 05:40 and 05:44 UTC
:Settings: view figures as record 027, and: inputs' hold through the hand-off SDC's driving
           cell; outputs at external loads of 0, 5, 10, 20, 40 and 80 fF, the parasitics read
           again at each; clock ports at 10 to 320 ps; from the second hand-off on, the early
           views' input capacitances the nets' smallest and a 4 ps margin on the tile's pair

What was run
============

The hand-off of both levels and the views against flat timing, on a build made the same day,
before and after the early views took the nets' smallest input capacitance and the tile's pair
its margin.

Tool lines
==========

First run (``build/handoff/work``, ``build/flat/views`` of the clone, since replaced)::

   handoff: make handoff took 1884 s
   surat_msm view SS hold: largest difference +6.5 ps at scan_out[14] (view kinder), smallest -24.6 ps at scan_in[9]
   msm_tile early/late view SS setup: largest difference +3.7 ps at u_tile2/rst_sync_n (view kinder), smallest -2.5 ps at u_tile5/scan_out[1]
   msm_tile early/late view SS hold: largest difference +5.2 ps at u_tile7/scan_out[0] (view kinder), smallest -34.8 ps at u_tile4/op_off[3]
   msm_tile early/late view FF setup: largest difference +3.3 ps at u_tile5/scan_out[1] (view kinder), smallest -1.1 ps at u_tile7/psum_data[7]
   8 defect(s) (pin and check):

Second run::

   handoff_views: 2 problem(s): VSS: no capacitance figure; VDD: no capacitance figure

Third run (``runs/flat/views.txt``)::

   handoff: /tmp/viewfix10/build/handoff/MANIFEST.txt; every check passed
   handoff: make handoff took 1608 s
   surat_msm view SS setup: largest difference +0.7 ps at apb_paddr[10] (view kinder), smallest -16.6 ps at grid_dr_ready
   surat_msm view SS hold: largest difference +0.8 ps at scan_out[18] (view kinder), smallest -29.9 ps at scan_in[9]
   msm_tile early/late view SS setup: largest difference -3.8 ps at u_tile3/rd_addr[3] (nowhere kinder), smallest -6.5 ps at u_tile5/scan_out[1]
   msm_tile early/late view SS hold: largest difference -2.3 ps at u_tile7/scan_out[0] (nowhere kinder), smallest -40.1 ps at u_tile4/op_off[3]
   surat_msm view FF setup: largest difference +0.7 ps at apb_paddr[5] (view kinder), smallest -11.1 ps at scan_in[13]
   surat_msm view FF hold: largest difference +0.9 ps at scan_out[18] (view kinder), smallest -21.9 ps at scan_in[9]
   msm_tile early/late view FF setup: largest difference -0.7 ps at u_tile5/scan_out[1] (nowhere kinder), smallest -5.1 ps at u_tile7/psum_data[7]
   msm_tile early/late view FF hold: largest difference -3.2 ps at u_tile2/psum_data[0] (nowhere kinder), smallest -26.4 ps at u_tile0/cfg_parity[2]
   The tile's plain view, not judged: 3836 pin(s) and check(s) kinder than flat timing by more than 5 ps, by up to 52.7 ps.
   The tile's early and late views: 0 pin(s) and check(s) kinder than flat timing at all (by more than 0.05 ps).
   No defect.

Diagnosis
=========

From the paths of ``FV_PATHS`` in the first comparison (Flat timing across the hierarchy,
section Through the driving cell, at several loads and clock transitions): at ``grid_dr_ready``
flat timing counts the driving cell's delay to the routed net's loads, 66.5 ps, where the view
wrapper gives 45.9 ps into the pin's lumped 18.3 fF and the view's requirement holds the wire's
delay behind an ideal 20 ps edge as well; measured through the driving cell the hold rose by
9.6 ps. At the tiles, the early analysis loaded the top's driver of a tile's clock pin with the
view's largest capacitance, 2.99 fF against 2.13 fF in flat timing, and the tile's early clock
came 2.35 ps late at SS. The clock-to-output tables over the measured loads brought
``u_tile5/scan_out[1]`` at FF from 12.6 to 3.3 ps; the rest there is the transition at the far
end of the top's net (119.3 against 147.8 ps at ``wire1968/A``). The second hand-off stopped at
the tile's supply pins, which have no capacitance figure.

Fix
===

Commits 6e7f828 (driving cell, loads, clock transitions), 9ea3db7 (early input capacitances, the
tile's 4 ps margin), 1f4d7e5 (supply pins), 6afeea4 and c3a3f14 (the pairs judged, the tile's
plain view reported, the tile pair's threshold 0.05 ps). None to the design.

Figures
=======

Largest view minus flat slack (ps), SS / FF: top pair setup 4.7 / 10.6 (record 027, build of
c49160a) -> 4.6 / 3.1 (first run) -> 0.7 / 0.7; top pair hold 9.2 / 5.4 -> 6.5 / 2.7 -> 0.8 /
0.9; tile pair setup 5.0 / 12.6 -> 3.7 / 3.3 -> -3.8 / -0.7; tile pair hold 3.7 / 3.3 -> 5.2 /
2.3 -> -2.3 / -3.2. Pins or ports of the pairs kinder by more than 5 ps: 14, 8, 0. Without its
margin the tile's pair of the third run would be kinder by up to 3.3 ps (FF setup) and 1.7 ps
(SS hold).
