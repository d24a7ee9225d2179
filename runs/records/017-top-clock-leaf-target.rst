=====================================================================
017: Top clock tree at the gated mean: spread 96.5 ps, run stopped
=====================================================================

:Runs: the top's place, cts and route stages in ``build/logs/s5_iter2.log`` (after the tile of
       record 016), stopped in detailed route; the fix's tree in ``build/logs/s5_iter3.log``
:Commits: 8223295 (the first attempt ran on the working tree after it), d20a579 (fix; "leaves
          raised to the 95th percentile of the top's registers, tile pins centred on that target
          through chains after the pin buffer" in its message)
:Date: 2026-12-22; cts excerpt 23:45 UTC, ``s5_iter2.log`` last written 23:52 UTC; the fix's cts
       excerpt 23:58 UTC

What was run
============

The top's tree stage with the post-cts balance of its working tree: the leaves raised by BUFx2
delay chains to the gated registers' mean, and each tile clock pin raised by a delay chain put
ahead of its pin buffer. The run went on into the route stage and was stopped during the
detailed router's 0th iteration (log lines 3804 to 3806, ``Terminated``).

Tool lines
==========

``build/logs/s5_iter2.log`` (lines 2638, 2669, 2689 to 2695, 3033, 3086)::

   MSM: clock from the tree builder: the top's registers on clk 421.2 to 527.4 ps, mean 476.6 ps
   MSM: leaves raised to 472.0 ps: 9 of the free tree (16 buffers), 18 of the gated tree (18 buffers)
   MSM: tile clock pins: pin buffer inputs 210.3 to 253.1 ps; target 253.1 ps (registers centred on 472.0 ps: 237.0)
   MSM: tile u_tile0 clock pin buffer: 236.6 ps, 1 delay buffers, now 271.3 ps
   MSM: tile u_tile3 clock pin buffer: 235.1 ps, 1 delay buffers, now 269.6 ps
   MSM: tile u_tile4 clock pin buffer: 210.6 ps, 1 delay buffers, now 245.8 ps
   MSM: tile u_tile7 clock pin buffer: 210.3 ps, 1 delay buffers, now 245.2 ps
   MSM: clock after the tree: the top's registers on clk 438.9 to 535.8 ps, mean 481.0 ps
   MSM: clock after the tree: tile clock pins 265.9 to 291.9 ps, mean 274.3 ps
   MSM: clock after repair: the top's registers on clk 438.9 to 535.5 ps, mean 481.0 ps
   MSM: clock arrival at flip-flop clock pins of clk (slow corner, late): 438.9 to 535.5 ps (spread 96.5 ps), 2840 flip-flops

The fix's run, ``build/logs/s5_iter3.log`` (lines 293, 458, 478 to 480, 487, 488, 818)::

   MSM: leaf target: 95th percentile of the top's registers 519.2 ps, gated registers' mean 472.0 ps, latest 527.4 ps
   MSM: leaves raised to 519.2 ps: 41 of the free tree (100 buffers), 122 of the gated tree (332 buffers)
   MSM: tile clock pins: 244.0 to 273.4 ps; target 312.2 ps (registers centred on 519.2 ps: 312.2)
   MSM: tile u_tile0 clock pin: 270.1 ps, 2 delay buffers, now 312.5 ps
   MSM: tile u_tile1 clock pin: 273.4 ps, 2 delay buffers, now 314.6 ps
   MSM: clock after the tree: the top's registers on clk 496.9 to 542.0 ps, mean 518.8 ps
   MSM: clock after the tree: tile clock pins 304.9 to 314.6 ps, mean 310.1 ps
   MSM: clock arrival at flip-flop clock pins of clk (slow corner, late): 496.7 to 542.7 ps (spread 46.0 ps), 2840 flip-flops

Diagnosis
=========

From the comments of ``flow/surat_msm/clock.tcl`` (commit d20a579):

* leaf target: "Raised to the gated registers' mean, the leaves kept the free tree's late leaves
  (the register block and counters at the die's west edge, 140 um of leaf wire from their branch)
  64 ps above the target (build of commit 8223295: 472 ps target, 536 ps latest); only raising
  the rest towards the late end narrows the spread, since nothing here makes a late leaf
  earlier." In the log the latest register is at 535.8 ps after the tree, 63.8 ps above the
  472.0 ps target.
* tile pins: "ahead of the pin buffer, at the end of the trunk's long wire, one BUFx2 added 35 ps
  and overshot the target by 18 ps (build of commit 8223295), against about 20 ps a buffer here".
  In the log one delay buffer moved each of the four pins by 34.5 to 35.2 ps; ``u_tile0`` ended at
  271.3 ps against the 253.1 ps target.

The log does not say why the run was stopped; commit d20a579 changes both of the above.

Fix
===

Commit d20a579: the leaves' common target is the 95th percentile of the top's registers as the
tree builder leaves them (519.2 ps in the fix's run); the delay chain of each tile clock pin goes
between its pin buffer (a BUFx6f beside the pin, in the commit's message) and the pin, to a target
that centres the tiles' registers on the leaf target.

Figures
=======

==============================  ===============  ===============
figure (top, cts stage, SS)     this run         fix (d20a579)
==============================  ===============  ===============
leaf target, ps                 472.0            519.2
delay buffers on the leaves     34               432
top registers on clk, ps        438.9 to 535.5   496.7 to 542.7
spread, ps                      96.5             46.0
tile clock pins, ps             265.6 to 291.9   306.2 to 315.5
setup / hold, ps                +10.8 / +8.2     +10.9 / +6.4
cells                           24,783           23,144
==============================  ===============  ===============

The cts excerpts' lines: ``s5_iter2.log`` lines 3082 and 3085, ``s5_iter3.log`` lines 814 and
817; tile clock pins after the hold repair, ``s5_iter2.log`` line 3034 and ``s5_iter3.log``
line 766.
