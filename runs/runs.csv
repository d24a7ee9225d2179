# Surat-MSM runs that decided something: one row per level and run (flow stages, the ECO stage,
# sign-off, the project's own checks, flat timing), each with its record in runs/records/.
# Not generated: a row and its record (runs/records/NNN-short-name.rst) are added when a run
# decides something, failed runs too; 'python3 runs/records/index.py' (make test-runs-table)
# checks the table against the records. runs/records/README.rst says how.
# Columns:
#   level         msm_tile, surat_msm, or both (flat timing across the hierarchy)
#   stage         the stage whose figures the row gives (the furthest the run reached unless
#                 its record says otherwise): synth floorplan place cts route eco final signoff
#                 checks flat
#   wns_ps        worst setup slack at SS (0.63 V, 100 C): flow excerpts' functional-mode line
#                 (scan_en held low); eco: slow corner on extracted wires; signoff:
#                 setup_slack_ns; flat: func at ss
#   tns_ps        total negative setup slack at SS, where the same source states it
#   hold_ps       worst hold slack as the source states it: flow excerpt's functional-mode line;
#                 eco: the worse of its two corners; signoff: hold_slack_ns (all corners);
#                 flat: the worse of func ss and ff
#   grt_overflow  total overflow in the global router's final congestion report (GRT-0096)
#   drc_count     violations left by the run's last detailed route (DRT-0199)
#   die_area_um2  die width x height of the flow excerpt (sign-off rows: of the layout it read)
#   cells         standard cells without taps and fillers (flow/lib/report_util.tcl), from the
#                 excerpt of the row's stage or, for sign-off, of the layout it read
#   commit        the commit that records the run (its excerpt, message or notes); the runs were
#                 made on the working tree before that commit, as each record says
#   date          of the run, UTC; with the time an excerpt states or a log was last written
#   record        the run's record, relative to runs/
#   result        what the run showed, in a few words
# An empty cell means that no excerpt, log or commit message left that figure; none is estimated.
level,stage,wns_ps,tns_ps,hold_ps,grt_overflow,drc_count,die_area_um2,cells,commit,date,record,result
msm_tile,synth,-160.7,-31461.0,-15.0,,,,42700,59307a6,2026-12-22 00:53,records/001-lanes6-placed-stage-splits.rst,"LANES 6: 42,700 cells against 24,000 planned; LANES 3 chosen (beaa1d7)"
msm_tile,place,-151.4,-25219.0,-8.2,,,10861.8,50593,59307a6,2026-12-22 01:25,records/001-lanes6-placed-stage-splits.rst,"LANES 6: setup misses in lanes, accumulator, weight former, basis"
surat_msm,place,-128.5,-17309.7,25.8,,,156923.4,17817,59307a6,2026-12-22 01:31,records/001-lanes6-placed-stage-splits.rst,"LANES 6: setup misses in egress, bank controllers, pass control, grid port"
msm_tile,place,141.4,0.0,-7.8,,,7700.1,29952,9db46ac,2026-12-22 02:21,records/001-lanes6-placed-stage-splits.rst,"LANES 3 with the tile's stages split: setup met"
surat_msm,place,-2.2,-2.2,32.8,,,116634.6,18829,9db46ac,2026-12-22 02:38,records/001-lanes6-placed-stage-splits.rst,"LANES 3 with the splits: setup -2.2 ps"
surat_msm,place,,,,,,,,7599426,2026-12-22,records/002-gridport-drain-select.rst,"one path at -55.6 ps through the drain read select (commit message only)"
surat_msm,place,1.5,0.0,32.1,,,116634.6,18327,b6b85eb,2026-12-22 03:52,records/002-gridport-drain-select.rst,"placed setup met after the grid port's change"
surat_msm,cts,-45.3,-151.8,-43.3,,,116634.6,29016,9db46ac,2026-12-22 02:41,records/003-first-routed-runs.rst,"first top clock tree: clk arrival spread 114.1 ps"
msm_tile,final,60.4,0.0,-3.1,,,7700.1,31064,c48862f,2026-12-22 03:05,records/003-first-routed-runs.rst,"first routed tile: insertion 401 ps"
surat_msm,final,29.1,0.0,-10.0,,,116634.6,30585,c48862f,2026-12-22 03:46,records/003-first-routed-runs.rst,"first routed top: skew across levels about 201 ps, insertion 671 ps"
msm_tile,signoff,57.7,,0.5,,,7700.1,31064,2485964,2026-12-22,records/004-tile-first-signoff.rst,"SIGNOFF FAIL: ir 0.621%, clocks port skew 59.8 ps, electrical scan_out"
surat_msm,cts,,,,,,,,b6b85eb,2026-12-22,records/005-top-cts-hold-rsz0060.rst,"stopped in hold repair at the register-file inputs (RSZ-0060)"
surat_msm,cts,1.9,0.0,7.5,,,115934.3,23641,0829818,2026-12-22 07:05,records/005-top-cts-hold-rsz0060.rst,"rebuilt clock tree closes: clk arrival 496.4 to 546.3 ps"
surat_msm,checks,,,,,,,,3836550,2026-12-22 05:14,records/006-checks-channel-width.rst,"FAIL channels.width: 12.042 um against 12 um"
surat_msm,checks,,,,,,,,3fde79f,2026-12-22 07:44,records/006-checks-channel-width.rst,"PASS: channels 11.610 um"
msm_tile,signoff,107.6,,0.3,,,7700.1,30929,939a0fa,2026-12-22,records/007-tile-signoff-pass.rst,"SIGNOFF PASS (26 checks): drop 0.428%, port skew 44.7 ps"
surat_msm,final,39.6,0.0,-9.8,,,115934.3,24184,3fde79f,2026-12-22 07:37,records/008-top-first-signoff.rst,"top routed to GDS on the present RTL"
surat_msm,signoff,39.6,,-8.9,,,115934.3,24184,920d4e4,2026-12-22,records/008-top-first-signoff.rst,"SIGNOFF FAIL: structure, crossings, ir 3.62%, hold -8.9 ps, clock slew 62.4 ps, slew 360.9 ps"
both,flat,39.6,,-16.2,,,,,920d4e4,2026-12-22,records/008-top-first-signoff.rst,"FAIL: hold -16.2 ps at FF, -7.9 ps at SS; skew 84.6 ps"
surat_msm,place,,,,,,,,1b8007d,2026-12-22 17:13,records/009-top-power-grid.rst,"PSM, first grid: 6.91% VDD, 4.36% VSS"
surat_msm,place,,,,,,,,1b8007d,2026-12-22 17:14,records/009-top-power-grid.rst,"PSM, M7 and M8/M9 at 5.4 um: 1.64% VDD, 1.69% VSS"
surat_msm,place,,,,,,,,1b8007d,2026-12-22 17:17,records/009-top-power-grid.rst,"PSM, and M6 over the register files: 1.44% VDD, 1.44% VSS; committed"
msm_tile,eco,,,,,,,,ddf5550,2026-12-22,records/010-eco-changed-nets-route.rst,"route of the changed nets only did not converge: 440,000 violations at 60% of the first pass"
msm_tile,eco,108.9,,13.0,,0,7700.1,,ddf5550,2026-12-22 17:49,records/011-eco-tile-test-round.rst,"fast hold +3.2 to +13.0 ps, 598 hold buffers, every net rerouted clean"
surat_msm,eco,-65.5,-578.4,2.5,,0,115934.3,,64785c7,2026-12-22 18:34,records/012-eco-parasitics-source.rst,"no estimate before the extraction: slow setup -65.5 ps, fast hold +2.5 ps"
surat_msm,eco,,,,,,,,64785c7,2026-12-22 18:42,records/013-eco-est0104.rst,"stopped: EST-0104 after the clock leaf copy"
surat_msm,eco,,,,,,,,64785c7,2026-12-22 19:58,records/013-eco-est0104.rst,"second round on the ECO'd top stopped: EST-0104"
surat_msm,eco,21.4,,0.3,,0,115934.3,,64785c7,2026-12-22 19:42,records/014-eco-top-first-signoff.rst,"estimate first, clock leaves last: slow setup +21.4 ps, fast hold +0.3 ps"
surat_msm,signoff,21.4,,0.3,,,115934.3,,64785c7,2026-12-22 20:25,records/014-eco-top-first-signoff.rst,"SIGNOFF FAIL: router patches lost (routing, drc, lvs), clock slew 78.0 ps; drop 1.36%"
msm_tile,final,107.6,0.0,0.1,0,0,7700.1,30929,3175c3f,2026-12-22 17:25,records/015-rebuild-signoff-pass.rst,"rebuild from an empty build folder"
msm_tile,signoff,107.6,,0.3,,,7700.1,30929,3175c3f,2026-12-22 18:04,records/015-rebuild-signoff-pass.rst,"SIGNOFF PASS (27 checks)"
surat_msm,final,19.3,0.0,8.1,0,0,115934.3,27579,3175c3f,2026-12-22 21:04,records/015-rebuild-signoff-pass.rst,"after the eco stage: fast hold -10.3 to +10.1 ps on extracted wires"
surat_msm,signoff,19.3,,10.1,,,115934.3,27579,3175c3f,2026-12-22 21:42,records/015-rebuild-signoff-pass.rst,"SIGNOFF PASS (29 checks): drop 1.36% VDD, 1.17% VSS"
both,flat,19.3,,-8.8,,,,,3175c3f,2026-12-22 21:14,records/015-rebuild-signoff-pass.rst,"FAIL: skew 105.2 ps against 100 ps; hold -8.8 ps at SS (u_tile3/rst_n)"
msm_tile,final,109.7,0.0,1.2,0,0,7700.1,31822,d20a579,2026-12-22 23:10,records/016-tile-clock-chain.rst,"chain trimmed once legal, clock on M4-M5: spread 34.1 ps at SS, rst_n 255.0 ps against gated mean 231.1 ps"
msm_tile,final,105.2,0.0,10.4,0,0,7700.1,31821,d20a579,2026-12-22 23:38,records/016-tile-clock-chain.rst,"chain fixed in place, aimed 18 ps below the gated mean, hold margin 16 ps: spread 22.3 ps at SS"
msm_tile,signoff,105.2,,10.6,,,7700.1,31821,d20a579,2026-12-22 23:58,records/016-tile-clock-chain.rst,"SIGNOFF PASS (27 checks); power 11.975 mW"
surat_msm,cts,10.8,0.0,8.2,,,115934.3,24783,d20a579,2026-12-22 23:45,records/017-top-clock-leaf-target.rst,"leaves raised to the gated mean (472 ps), chains ahead of the tile pin buffers: spread 96.5 ps; run stopped in detailed route"
surat_msm,eco,,,,,,,,e489498,2026-12-23 00:52,records/018-eco-clock-wires-kept.rst,"stopped: 734 clock nets kept their wires, 41,592 violations after the first pass, DRT-0206 on 15 of them"
surat_msm,eco,10.3,,6.8,,0,115934.3,,b383095,2026-12-23,records/019-top-eco-setup-ir-flat.rst,"setup repaired first: slow setup -1.6 -> +10.3 ps, fast hold -9.9 -> +6.8 ps; 2,232 new cells"
surat_msm,final,10.3,0.0,2.8,,0,115934.3,25955,b383095,2026-12-23,records/019-top-eco-setup-ir-flat.rst,"after the eco stage: top spread 72.2 ps at SS"
surat_msm,signoff,2.3,,6.8,,,115934.3,25955,b383095,2026-12-23,records/019-top-eco-setup-ir-flat.rst,"SIGNOFF FAIL: ir only (drop/VDD 1.7999% at clkbuf_4_6__f_gclk), 28 checks pass; 230.0 mW"
both,flat,-15.9,-25.9,2.3,,,,,b383095,2026-12-23,records/019-top-eco-setup-ir-flat.rst,"FAIL: setup -15.9 ps at SS (grid_dr_ready to u_gridport.gd_sel[0]); skew 80.0 ps PASS; hold +22.3 SS / +2.3 FF"
surat_msm,eco,20.3,,-10.3,,,115934.3,25344,b383095,2026-12-23,records/020-clean-signoff-7-threads.rst,"clean checkout at 7 threads: tile identical; top differs, tile pins 42 ps apart, one fast hold miss after the ECO"
surat_msm,eco,11.0,,6.8,,,115934.3,,6cfccff,2026-12-23,records/021-top-grid-half-pitch-flat-ff-hold.rst,"grid at half pitch; before the ECO fast hold -10.2 ps (46 misses), after +6.8 ps; 2,248 new cells"
surat_msm,signoff,,,,,,115934.3,,6cfccff,2026-12-23,records/021-top-grid-half-pitch-flat-ff-hold.rst,"partial when the machine stopped: ir PASS (VDD 0.89 %, VSS 0.70 %); pending row surat_msm:ir to be removed"
both,flat,9.5,,-4.6,,,,,6cfccff,2026-12-23,records/021-top-grid-half-pitch-flat-ff-hold.rst,"FAIL: hold -4.64 ps at FF (u_tile3 read addresses to u_bank3); SS setup +9.46, skew 63.7 ps PASS"
msm_tile,signoff,105.2,,10.6,,0,7700.1,,6941935,2026-12-23,records/022-clean-signoff-slew-estimate.rst,"clean checkout: SIGNOFF PASS (26 checks), and SIGNOFF PASS with --release (27 checks)"
surat_msm,eco,18.9,,6.9,,,115934.3,25804,6941935,2026-12-23,records/022-clean-signoff-slew-estimate.rst,"clean checkout, tile derate 0.88: before fast hold -10.2 ps (46 misses), after +6.9 ps; 2,617 new cells"
surat_msm,signoff,15.8,,6.9,,0,115934.3,25804,6941935,2026-12-23,records/022-clean-signoff-slew-estimate.rst,"SIGNOFF FAIL: electrical only (slew 339.3 ps at _22838_/Y against 320); ir 0.892 %; 27 checks pass"
both,flat,16.1,,6.9,,,,,6941935,2026-12-23,records/022-clean-signoff-slew-estimate.rst,"PASS on that run's results: setup +16.05 SS, hold +9.79 SS / +6.85 FF, skew 64.24 ps, insertion 511.25 ps"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,89a2cc2,2026-12-23,records/023-clean-signoff-pass.rst,"clean checkout: SIGNOFF PASS (26 checks); drop 0.425 %, 11.98 mW"
surat_msm,eco,12.9,,8.1,,,115934.3,25858,89a2cc2,2026-12-23,records/023-clean-signoff-pass.rst,"slew margin 25 %: 0 slew misses after the ECO; fast hold +8.1 ps; 2,671 new cells"
surat_msm,signoff,11.0,,8.1,,0,115934.3,25858,89a2cc2,2026-12-23,records/023-clean-signoff-pass.rst,"clean checkout: SIGNOFF PASS (28 checks); drop 0.892 % VDD, 230.18 mW"
both,flat,11.7,,8.1,,,,,89a2cc2,2026-12-23,records/023-clean-signoff-pass.rst,"PASS: setup +11.68 SS, hold +8.07 FF, skew 66.09 ps, insertion 513.54 ps; make signoff stopped after it at the four-state step (no pytest)"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,cda9bec,2026-12-23,records/024-release-1-0.rst,"--release on the build of 89a2cc2: SIGNOFF PASS (27 checks)"
surat_msm,signoff,11.0,,8.1,,0,115934.3,25858,cda9bec,2026-12-23,records/024-release-1-0.rst,"--release on the build of 89a2cc2: SIGNOFF PASS (29 checks); make handoff: every check passed"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,7fda1bf,2026-12-23,records/025-clean-signoff-one-run.rst,"clean checkout of c49160a: SIGNOFF PASS (26 checks); figures as record 023"
surat_msm,signoff,11.0,,8.1,,0,115934.3,25858,7fda1bf,2026-12-23,records/025-clean-signoff-one-run.rst,"clean checkout of c49160a: SIGNOFF PASS (28 checks); figures as record 023"
both,flat,11.7,,8.1,,,,,7fda1bf,2026-12-23,records/025-clean-signoff-one-run.rst,"PASS; make signoff printed 'signoff: all items passed in 9630 s'"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,7fda1bf,2026-12-23,records/026-release-bars-handoff-pairs.rst,"--release on the build of c49160a: SIGNOFF PASS (27 checks)"
surat_msm,signoff,11.0,,8.1,,0,115934.3,25858,7fda1bf,2026-12-23,records/026-release-bars-handoff-pairs.rst,"--release on the build of c49160a: SIGNOFF PASS (29 checks); make handoff with early/late views: every check passed"
both,flat,,,,,,,,96aaff8,2026-12-23,records/027-handoff-transition-tables.rst,"make handoff: every check passed (773 s); views vs flat at SS: top pair 4.7/9.2 ps, tile pair 5.0/3.7 ps (setup/hold); flat-views still fails its 5 ps rule"
both,flat,,,,,,,,9ea3db7,2026-12-24 04:51,records/028-handoff-driven-loads-clock.rst,"hold through the driving cell, loads, clock transitions: 8 defects (top SS hold up to 6.5 ps at scan_out[14], tile pair SS hold up to 5.2 ps); grid_dr_ready within flat"
both,flat,,,,,,,,e6b6824,2026-12-24 05:44,records/028-handoff-driven-loads-clock.rst,"make handoff: every check passed (1608 s); views vs flat: no defect, top pair within 0.9 ps, tile pair nowhere kinder (4 ps margin)"
surat_msm,cts,25.5,0.0,9.3,,,115934.3,20861,4c0a87b,2026-12-24 04:10,records/030-top-clock-plan-tile-pairs.rst,"build B, tile pairs and the new clock plan: hold misses before repair 360 (register files 1, ingress 97) against about 1,050; 1,579 hold buffers against 3,420"
surat_msm,eco,,,,,,,,4c0a87b,2026-12-24 04:24,records/029-eco-changed-nets-route.rst,"build A, changed nets only, extraction in the routing session: stopped at 361,306 violations at 30% of the first pass"
surat_msm,eco,25.4,,-12.7,,0,,,4c0a87b,2026-12-24 05:31,records/029-eco-changed-nets-route.rst,"build B, extraction apart: 5,190 nets routed, 0 violations; fast hold -12.7 ps (2 misses), 32.7 ps lost to the repairs' estimate"
surat_msm,eco,26.1,,-8.2,,0,,,4c0a87b,2026-12-24 06:04,records/031-build-b-eco-signoff.rst,"second hold repair after the legaliser: 5,252 nets routed; fast hold -8.2 ps (2 input-port misses)"
surat_msm,final,26.1,0.0,-6.3,,,115934.3,24069,4c0a87b,2026-12-24 06:10,records/031-build-b-eco-signoff.rst,"build B: 24,069 cells, 4,683 hold buffers"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,4c0a87b,2026-12-24 05:04,records/031-build-b-eco-signoff.rst,"build B's tile (that of a3fd6be): SIGNOFF PASS (27 checks)"
both,flat,21.5,,-4.0,,,,,4c0a87b,2026-12-24 06:23,records/031-build-b-eco-signoff.rst,"FAIL: hold -2.24 SS / -3.97 FF at u_gridport.gl_wdata[20]; setup +21.46 SS, skew 77.98 ps, insertion 529.69 ps"
surat_msm,signoff,16.3,,-1.4,,0,115934.3,24069,4c0a87b,2026-12-24 06:42,records/031-build-b-eco-signoff.rst,"SIGNOFF FAIL: slack (hold -1.44 ps, one grid-port input), clocks (slew 116 ps at TT, 9 pins), record; early views alike; 231.06 mW"
both,flat,,,,,,,,b409ffe,2026-12-24 07:08,records/032-handoff-above-derates-build-b.rst,"make handoff on build B with the tile pair for the top's derates: every check passed (1291 s); flat-views: no defect, top pair within 0.9 ps, tile pair nowhere kinder"
surat_msm,signoff,,,,,,,,121ac0f,2026-12-24 16:00,records/033-bench-apb-reset-waits.rst,"function checks with the narrowed APB wait check: design, bench, coverage, mutants PASS; bench 9 of 9 at LANES 3 to 6"
msm_tile,signoff,,,,,,,,121ac0f,2026-12-24 16:02,records/033-bench-apb-reset-waits.rst,"function checks with the narrowed APB wait check: design, bench, coverage, mutants PASS"
surat_msm,eco,16.1,,4.1,,,115934.3,24110,270ac86,2026-12-24 18:02,records/034-build-c-signoff-pass-flat-hold.rst,"build C, ECO of 9c1084e: ports' nets kept; sign-off slack and clocks pass, electrical fails (354 ps at a clock group's delay buffer)"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,270ac86,2026-12-24 19:35,records/034-build-c-signoff-pass-flat-hold.rst,"build C's tile, identical to record 025's: SIGNOFF PASS (26 checks)"
surat_msm,eco,15.8,,4.1,,,115934.3,23956,270ac86,2026-12-24 19:01,records/034-build-c-signoff-pass-flat-hold.rst,"build C, ECO of 1f23f8c: one clock repeater, 2,766 new cells, 5,365 nets routed; hold lost 15.9/18.6 ps"
surat_msm,signoff,18.2,,2.7,,0,115934.3,23956,270ac86,2026-12-24 20:03,records/034-build-c-signoff-pass-flat-hold.rst,"SIGNOFF PASS (28 checks, late views; timing group with early views passes); 231.01 mW"
both,flat,28.5,,-2.1,,,,,270ac86,2026-12-24 20:12,records/034-build-c-signoff-pass-flat-hold.rst,"FAIL: hold -0.16 SS at u_gridport.gl_wdata[34], -2.11 FF at u_ingress.in_data[41]/SI; skew 71.91 ps, insertion 529.08 ps"
surat_msm,eco,-14.1,,8.5,,,115934.3,,67899cf,2026-12-24 21:06,records/035-eco-hold-margin-25.rst,"hold margin 25 ps (not committed): 4,222 new cells, setup -14.1 ps at SS on extracted wires; stopped"
surat_msm,eco,-10.3,,13.7,,,115934.3,24174,c3ffe50,2026-12-24 23:06,records/036-build-d-eco-touch-up.rst,"build D, ECO of ab580d5: round 2,973 new cells, setup -13.5 ps on the round's extraction; touch-up 11 cells, hold +15.3/+13.7 ps (ports' allowance in)"
both,flat,-0.4,,10.6,,,,,c3ffe50,2026-12-24 23:30,records/036-build-d-eco-touch-up.rst,"FAIL: setup -0.44 ps SS at u_gridport.gd_sel[2]; hold +16.10 SS, +10.60 FF (record 034: -0.16, -2.11)"
surat_msm,eco,15.8,,13.7,,,115934.3,24174,6f35672,2026-12-24 23:42,records/037-build-e-make-signoff-pass.rst,"build E, ECO of 1927af5: round as build D's; touch-up 18 threshold swaps (setup -13.5 to +12.6 ps) and 11 hold cells"
msm_tile,signoff,105.2,,10.6,,0,7700.1,31821,6f35672,2026-12-25 00:01,records/037-build-e-make-signoff-pass.rst,"build E's tile (build C's): SIGNOFF PASS (26 checks)"
surat_msm,signoff,18.4,,15.9,,0,115934.3,24174,6f35672,2026-12-25 00:23,records/037-build-e-make-signoff-pass.rst,"SIGNOFF PASS (28 checks, late views: hold +16.59 ps; early views' timing group: hold +15.92 ps); 231.09 mW"
both,flat,25.6,,10.6,,,,,6f35672,2026-12-25 00:38,records/037-build-e-make-signoff-pass.rst,"PASS: hold +16.10 SS, +10.60 FF; skew 71.80 ps, insertion 528.87 ps; make signoff: all items passed"
