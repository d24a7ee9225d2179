=========================================================================================
037: Build E: make signoff of 1927af5 passes; top setup +18.45 ps, hold +15.92 ps
=========================================================================================

:Runs: build E, in a clone of commit 1927af5 (``/tmp/runE``) whose build folder
       (``/var/cache/surat-msm/E-build``; logs there and ``E-eco.log``, ``E-signoff.log`` in
       ``/var/cache/surat-msm/``, not committed) is a copy of build C's flow folder (record 034,
       an empty-build-folder build of 5928988): ``make surat_msm-final FLOW_CPUS=0-6
       FLOW_THREADS=7`` (the eco and final stages, 22:47 to 23:48 UTC; the stage stamps found
       every earlier stage's inputs unchanged), then ``make signoff FLOW_CPUS=0-14
       FLOW_THREADS=14`` (23:55 to 00:38 UTC, 2624 s). Afterwards ``make surat_msm-floorplan-report
       surat_msm-place-report`` rewrote those two excerpts on the same databases
:Commits: 6f35672 (the excerpts in ``runs/``), 1927af5 (the flow that ran)
:Date: 2026-12-24 22:47 to 2026-12-25 00:38 UTC

What was run
============

The eco stage of 1927af5 (the round, unchanged since 1f23f8c but for the ports' allowance of
ab580d5, and the touch-up pass with its threshold swaps) on build C's routed top, then the
project's whole sign-off. The commits between 5928988 and 1927af5 change no input of a stage
before the ECO (the content-hashed stamps reran only eco and final), so the build folder holds
what a build of 1927af5 from an empty folder would hold if its stages repeat (record 034 found
the tile's stages repeating record 025's figures exactly; the round here repeated build D's
excerpt line for line).

Tool lines
==========

``runs/surat_msm/eco.txt`` (the round's lines equal build D's, record 036)::

   touch-up: setup -13.5 ps at slow under the margin of 25 ps: 18 cells to a faster threshold voltage; now (extracted): slow setup 12.6 hold 5.5, fast setup 166.0 hold 1.6 ps; hold misses 0; slew misses 0, capacitance misses 0
   cells new 11, resized or moved 0, removed 0; nets with a new, resized or moved cell 18
   nets routed again: 0 with their wires destroyed (of them 0 clock nets) and 18 new or unrouted; 26094 of 26192 signal nets keep their wires; 0 marked nets no longer exist
   after the ECO (extracted): slow setup 15.8 hold 15.3, fast setup 169.0 hold 13.7 ps; hold misses 0; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 1.8, fast 1.8 ps

``make signoff`` (``/var/cache/surat-msm/E-signoff.log``; ``runs/msm_tile/signoff.txt``,
``runs/surat_msm/signoff.txt``, ``runs/surat_msm/signoff_early.txt``, ``runs/flat/summary.txt``,
``runs/checks/summary.txt``)::

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS surat_msm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=231.09 period_ns=0.943 setup_slack_ns=0.018447 hold_slack_ns=0.016585 ...
   figures: period_ns=0.943 setup_slack_ns=0.018447 hold_slack_ns=0.01592 ...          (early views)
   PASS  early verdict of build/signoff/surat_msm-early.txt: verdict SIGNOFF PARTIAL
   RESULT: PASS (0 of 13 items failed)
   tile: 2 of 2 chains pass: PASS
   top: 19 of 19 chains pass: PASS
   result: PASS, every figure meets its target
   10 passed in 28.10s
   signoff: all items passed in 2624 s

Flat timing (``runs/flat/summary.txt``)::

   setup worst slack                      25.64 ps  PASS  u_gridport.grid_dr_data[7]$_DFFE_PP_/D
   hold worst slack                       16.10 ps  PASS  u_gridport.gl_wdata[54]$_DFF_P_/D
   clock skew                             71.80 ps  PASS  23536 flip-flops, late arrival 457.08 to 528.87 ps
   hold worst slack                       10.60 ps  PASS  u_tile7/u_wform.xb[25]$_DFFE_PP_/SI     (func ff)

(``lock`` is N/A because the clone has no locked limits beside it.)

Diagnosis
=========

The ports' allowance and the touch-up closed the port paths' hold: the worst flat hold is now
inside a tile at FF (+10.60 ps), the worst at SS a grid-port input (+16.10 ps). The threshold
swaps put the 18 cells of the ``grid_dr_ready`` paths into SLVT (top SLVT share 4.26%, 1,029
cells); that path family is still the top's worst setup (+18.45 ps at sign-off), bound by the
110 um repeater net of the round's ``repair_design`` (record 036).

Fix
===

None needed for sign-off. Open against the release 1.2 targets of the deferred work: hold
buffers 4,732 (target 3,000), top cells 24,174 (21,500), sign-off setup +18.45 ps (+20 ps), the
top's own power 115.28 mW (release 1.1: 114.38 mW).

Figures
=======

=======================================  ======================  ========================
figure                                   build C (record 034)    build E (this record)
=======================================  ======================  ========================
make signoff                             fails at flat-check     all items passed
top setup at SS, sign-off                +18.19 ps               +18.45 ps (both view sets)
top hold, sign-off                       +2.67 ps                +16.59 ps late, +15.92 ps early views
top setup at SS, flat                    +28.48 ps               +25.64 ps
top hold, flat (SS / FF)                 -0.16 / -2.11 ps        +16.10 / +10.60 ps
clock skew, insertion (flat, SS)         71.91 ps, 529.08 ps     71.80 ps, 528.87 ps
top port skew, clock slew (sign-off)     -                       36.2 ps at SS, 46.5 ps at TT
top cells, final                         23,956                  24,174
hold buffers, final                      4,514                   4,732
ECO new cells (round + touch-up)         2,766                   2,973 + 11, 18 swapped
top's own power, TT workload             115.21 mW               115.28 mW
top power with eight tiles               231.01 mW               231.09 mW
=======================================  ======================  ========================
