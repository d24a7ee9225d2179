===================================================================
008: Top routed to GDS and its first full sign-off: six checks fail
===================================================================

:Runs: ``make surat_msm-final`` on the closed clock tree of record 005 (07:32 to 07:37 UTC);
       the same flow rebuilt from an empty build folder (11:32 to 14:51 UTC), then
       ``signoff run signoff/surat_msm.toml -j 8 --record`` and ``make flat flat-check`` on it
:Commits: 3fde79f (flow and the first routed excerpts), 920d4e4 (rebuild's excerpts, sign-off
          excerpt, flat timing summary)
:Date: 2026-12-22

What was run
============

The top routed and finished on the present RTL (commit 3fde79f); its flow rebuilt from the
committed files, with the same figures at every stage (``runs/summary.txt`` of 920d4e4); the top's
full sign-off on that rebuild, with the tile's views; the flat timing across both levels on both
final netlists.

Tool lines
==========

The build folder of these runs was lost with an earlier machine; the lines are from the committed
excerpts.

``git show 3fde79f:runs/surat_msm/final.txt`` (written 07:37 UTC)::

   cells 24184 (flops 2973), cell area 3157.5 um2; LVT 23154, RVT 0, SLVT 1030 (4.3%); taps 13585; macros 25 (66750.3 um2)
   functional mode (scan_en held low): setup worst slack 39.6 ps, total negative slack 0.0 ps; hold worst slack -9.8 ps
   clock arrival at flip-flop clock pins of clk (slow corner, late): 451.2 to 511.5 ps (spread 60.3 ps), 2840 flip-flops

``git show 920d4e4:runs/surat_msm/signoff.txt``::

   FAIL  structure    4 of 6 items passed, 45 s
   FAIL  electrical   11 of 13 items passed, 59 s
           fail slew/func/SS: 15 pins over; worst _22817_/Y 0.3609 ns (at most 0.32), _22811_/Y 0.357 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 62 s
           fail hold/func/FF: -0.008923 ns (at least 0), u_tile3/rd_addr[4] to u_bank3.u_mem.u_set1/raddr_in[4]; 31 of 8701 endpoints miss, by 0.1067 ns in all
   FAIL  crossings    6 of 7 items passed, 69 s
   FAIL  clocks       14 of 16 items passed, 237 s
           fail slew/func/TT: 62.355 ps (at most 60), u_broadcast.g_col[2].col_off[36]$_DFF_P_/CLK; 1 of 2973 pins over
   FAIL  ir           0 of 2 items passed, 600 s
           fail drop/VSS: 3.6233 % (at most 1.4), 25.4 mV at place6214 (175.662, 166.32)
           fail drop/VDD: 3.3207 % (at most 1.4), 23.2 mV at place6303 (175.608, 166.59)
   SIGNOFF FAIL surat_msm (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``git show 920d4e4:runs/flat/summary.txt`` (``flow/lib/flat_summary.py``)::

   hold worst slack                       -7.89 ps  FAIL  u_gridport.gl_wdata[12]$_DFF_P_/D; 6 violating, TNS -27.9 ps
   clock skew                             84.60 ps  PASS  23536 flip-flops, late arrival 426.86 to 511.46 ps
   hold worst slack                      -16.23 ps  FAIL  u_ingress.in_data[8]$_DFFE_PP_/SI; 49 violating, TNS -229.6 ps

(the first two at SS, the third at FF, all in the functional mode).

Diagnosis
=========

* structure and crossings: the interface's unused port bits and the reset copy's synchroniser
  were not listed in the sign-off configuration; both pass once listed (same excerpt, run with
  ``--only structure,crossings``).
* hold at FF, -8.9 ps on 31 endpoints from the tiles' read addresses into the register files: the
  flow repaired hold on the global router's estimate of the wires (+7.6 ps in
  ``runs/surat_msm/route.txt``), and sign-off reads the extracted wires (the ECO stage's comment in
  ``flow/surat_msm/eco.tcl``).
* signal slew (15 pins, worst 360.9 ps) and one clock pin's slew (62.4 ps at TT): repaired on the
  estimate, not on extracted wires (same comment).
* ir, 3.62 %: record 009.

Fix
===

The unused bits and the synchroniser listed in ``signoff/surat_msm.toml`` (920d4e4); the other
four failures put in ``signoff/pending``, then closed by a denser power grid (record 009) and an
ECO stage on the routed database (records 010 to 015).

Figures
=======

=======================================  ==============  ==================
figure                                   this run        after (record 015)
=======================================  ==============  ==================
sign-off setup at SS                     +39.6 ps        +19.3 ps
sign-off hold (all corners)              -8.9 ps         +10.1 ps
signal slew, worst at SS                 360.9 ps        302.6 ps
clock pin slew at TT                     62.4 ps         31.9 ps
static drop, worst rail                  3.62 %          1.36 %
flat timing hold, FF / SS                -16.2 / -7.9    +1.8 / -8.8 ps
flat timing skew                         84.6 ps         105.2 ps
=======================================  ==============  ==================
