=====================================================================
020: clean-checkout make signoff of b383095 at 7 threads
=====================================================================

:Runs: ``make signoff FLOW_CPUS=8-14 FLOW_THREADS=7`` in a clean clone of the repository with an
       empty build folder (log in that build folder, not committed; excerpt
       ``runs/clean/signoff.txt``)
:Commit: b383095
:Date: 2026-12-23, started 01:35 UTC
:Settings: the flow of b383095; 7 threads instead of the 8 of the stage-by-stage build

What was run
============

The whole ``make signoff`` from the committed files, beside the stage-by-stage build of the same
commit (8 threads, cores 0 to 7), to see whether the results come again from a clean checkout.

Tool lines
==========

The tile's sign-off (``runs/clean/signoff.txt``)::

   SIGNOFF PASS msm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with the same figures line as the 8-thread build (setup_slack_ns=0.10517,
hold_slack_ns=0.010597, power_mw=11.975). The top, from that run's own excerpts::

   after the ECO (extracted): slow setup 20.3 hold 14.7, fast setup 224.6 hold -10.3 ps; hold misses 1
   tile clock pins: 267.6 to 309.9 ps; tile registers (pin plus the view's clock tree path 191.8..222.2 ps): 459.4 to 532.1 ps

Diagnosis
=========

The tile's flow gave the same database at 7 and 8 threads. The top's did not: its tree stage
raised the tile pins to 310.0 to 327.9 ps on the placement estimate (the BUFx2 steps overshot on
two tiles), and on extracted wires they spread over 42 ps (18.6 ps in the 8-thread build). The
ECO's hold repair then left one fast-corner miss. The top's full sign-off of that run (appended
to ``runs/clean/signoff.txt``) ended ``SIGNOFF FAIL surat_msm (not signed off): 26 passed;
failed: slack, electrical``: hold at FF -7.9 ps from ``scan_in[16]`` to
``u_ingress.in_data[36]`` and two pins at 321.4 and 322.6 ps of slew against 320 ps; its ``ir``
passed, which fits the local cause of record 019 (the buffers at the row ends beside a register
file stand where placement puts them). The top's closure depends on the placement more than its
margins allow.

Fix
===

None yet. The figures of the README hold for the 8-thread build; a finer delay step at the tile
pins and a balance on extracted wires are the next changes.
