==========================================================================
035: ECO with a 25 ps hold margin on build C: hold +8.5 ps, setup -14.1 ps
==========================================================================

:Run: the top's eco stage again in build C's clone (record 034), ``make surat_msm-final``
      (8 threads, processors 0 to 7), with two working-tree changes to
      ``flow/surat_msm/eco.tcl`` that were not committed: ``hold_margin_ps 25`` (20 in the
      committed flow) and ``::msm::eco::port_extra_margin_ps 40`` (20); the final stage was
      stopped once the ECO's excerpt was read. Excerpt ``runs/build-c/eco_margin25.txt``
:Commit: 67899cf (the excerpt; the flow: 1f23f8c with the two changes above)
:Date: 2026-12-24, 20:40 to 21:06 UTC

What was run
============

An attempt to close flat timing's hold of record 034 (-0.16 ps at SS, -2.11 ps at FF, both at
input-port paths) by a larger ECO hold margin, since the round lost 16 to 19 ps between its
view and the extraction, and flat timing read up to 4.8 ps below sign-off.

Tool lines
==========

``runs/build-c/eco_margin25.txt``::

   hold repaired on the nets of 1 ports that reach a register under the margin (scan_in[16]), with a margin of 65 ps, every other net kept: worst hold 25.0 ps, 0 misses
   cells new 4222, resized or moved 79, removed 2; nets with a new, resized or moved cell 7850
   nets routed again: 0 with their wires destroyed (of them 0 clock nets) and 7852 new or unrouted; 19468 of 27430 signal nets keep their wires; 0 marked nets no longer exist
   after the ECO (extracted): slow setup -14.1 hold 11.0, fast setup 159.4 hold 8.5 ps; hold misses 0; slew misses 0, capacitance misses 0
   hold lost between the repair's view and the extracted result: slow 18.2, fast 16.6 ps

Diagnosis
=========

Five more picoseconds of margin took 4,222 new cells against 2,766 (+1,456) and 7,852 routed nets
against 5,365, and broke setup at the slow corner by 14.1 ps on extracted wires (+15.8 ps with
the 20 ps margin); which paths lost setup was not read before the stage was stopped. Hold at FF
rose by 4.4 ps only. A uniform margin is the wrong tool: the loss sits at a few input-port paths.

Fix
===

None: the settings were not committed. The committed flow keeps 20 ps and 20 ps.

Figures
=======

ECO on build C: hold margin 20 ps (record 034): new cells 2,766, slow setup +15.8 ps, fast hold
+4.1 ps on extracted wires; hold margin 25 ps (this record): 4,222, -14.1 ps, +8.5 ps.
