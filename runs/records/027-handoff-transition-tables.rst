=============================================================================
027: Hand-off views with setup tables over the input transition (release 1.1)
=============================================================================

:Runs: ``make handoff`` and ``make flat-views`` on the build of record 025: with the content of
       commit 5a25c07 (setup and hold tables over the input transition; cores 8 to 14), and at
       commit 96aaff8 (hold tables held at their largest figure; ``HANDOFF_CPUS=0-14
       HANDOFF_THREADS=8``, ``FV_CPUS=0-7 FV_THREADS=8``); excerpt ``runs/flat/views.txt`` of the
       second run
:Commits: 5a25c07 (first run), 96aaff8 (second run, release 1.1)
:Date: 2026-12-23; first comparison 18:34 UTC, second hand-off 18:44 to 18:57 UTC, comparison
       19:00 UTC
:Settings: as record 026, with the views' setup and hold measured at input transitions of 10,
           20, 40, 80, 160 and 320 ps (clock pins at 20 ps)

What was run
============

The hand-off of both levels and the views against flat timing, twice: with setup and hold tables
over the input transition, then with each hold table held at its largest figure.

Tool lines
==========

Second run::

   handoff: /tmp/release3/build/handoff/MANIFEST.txt; every check passed
   handoff: make handoff took 773 s
   surat_msm view SS setup: largest difference +4.7 ps at scan_out[11] (view kinder), smallest -15.3 ps at grid_dr_ready
   surat_msm view SS hold: largest difference +9.2 ps at grid_dr_ready (view kinder), smallest -24.1 ps at scan_in[9]
   msm_tile early/late view SS setup: largest difference +5.0 ps at u_tile5/scan_out[1] (view kinder), smallest -2.5 ps at u_tile3/psum_data[13]
   msm_tile early/late view SS hold: largest difference +3.7 ps at u_tile6/psum_data[13] (view kinder), smallest -33.6 ps at u_tile4/op_off[3]
   surat_msm view FF setup: largest difference +10.6 ps at scan_out[11] (view kinder), smallest -7.5 ps at grid_ld_data[0]
   surat_msm view FF hold: largest difference +5.4 ps at grid_dr_ready (view kinder), smallest -17.8 ps at scan_in[9]
   msm_tile early/late view FF setup: largest difference +12.6 ps at u_tile5/scan_out[1] (view kinder), smallest -3.1 ps at u_tile0/scan_out[1]

The comparison exited with 1 on its 5 ps rule, as in record 026.

Diagnosis
=========

With scalars measured at a 20 ps edge, the tile's pair was up to 36.4 ps kinder for setup at its
inputs, which the top drives with 100 to 330 ps edges, and the top's pair 28.0 ps at the scan
inputs that reach them. Tables over the input transition brought both within 5.0 ps at SS. In
the first run the top's hold at ``grid_dr_ready`` became kinder, 16.4 ps at SS against 10.2 ps:
the view's hold table falls with a slower edge (314.3 ps at 20 ps to 307.5 ps at 80 ps, falling
data edge), flat timing's hold at that pin does not (Flat timing across the hierarchy, section
Setup and hold over the input transition). With each hold table at its largest figure the pin is
9.2 ps kinder; the 10.2 ps of the scalar views show that most of it has another cause, not yet
established.

Fix
===

Commit 96aaff8: hold tables carry their largest measured requirement at every point; setup keeps
its table. None to the design.

Figures
=======

Largest view minus flat slack (ps), SS / FF: top pair setup 28.0 / 19.2 (record 026) -> 4.7 /
10.6; top pair hold 10.2 / 5.8 -> 16.4 / 7.0 (first run) -> 9.2 / 5.4; tile pair setup 36.4 /
22.4 -> 5.0 / 12.6; tile pair hold 3.7 / 3.3 unchanged. Pins or ports kinder by more than 5 ps
in the second run: top 0 setup and 1 hold at SS, 4 and 5 at FF; tile pair none at SS, 4 at FF.
