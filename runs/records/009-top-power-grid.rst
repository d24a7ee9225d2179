==========================================================
009: Top power grid: 3.62 % static drop, and a denser grid
==========================================================

:Runs: sign-off's ``ir`` check on the first routed top (record 008, 3.62 %); three drop analyses
       of grid variants on the placed top with OpenROAD's PSM, outside the flow; the denser grid in
       the flow, judged by sign-off (records 014 and 015)
:Commits: 920d4e4 (sign-off excerpt, 3.62 %), 3b14b1b (drop map read in 20 um bins), 1b8007d
          (the denser grid in ``flow/surat_msm/pdn.tcl``; PSM figures in its message)
:Date: 2026-12-22; PSM runs at 17:13, 17:14 and 17:17 UTC

What was run
============

* Sign-off's static drop analysis of the routed top (record 008), with the bump pattern of
  ``signoff/surat_msm.bumps.toml`` (16 um pads, each rail's pads 43.2 um apart).
* Three PSM runs of ``build/exp/psm.tcl`` on the placed top of the rebuild's first placement
  (``3_place.odb``), each with one grid file (``build/exp/pdn_A.tcl``, ``pdn_B.tcl``,
  ``pdn_C.tcl``) put in place of the flow's grid (``pdngen -reset``), PSM's regular bump model
  (43 um pitch, 16 um pads), 0.63 V:

  - A: the first grid: M7 straps at 10.8 um a pair, M8/M9 mesh at 21.6 um a pair;
  - B: M7 at 5.4 um, M8/M9 at 5.4 um a pair (1.6 um straps, 1.1 um apart);
  - C: B, and M6 straps at 2.7 um across each register file and the queue RAM, joined to M7.

Tool lines
==========

``git show 920d4e4:runs/surat_msm/signoff.txt`` (the sign-off run's folder was lost with an
earlier machine)::

   FAIL  ir           0 of 2 items passed, 600 s
           fail drop/VSS: 3.6233 % (at most 1.4), 25.4 mV at place6214 (175.662, 166.32)
           fail drop/VDD: 3.3207 % (at most 1.4), 23.2 mV at place6303 (175.608, 166.59)

PSM, read from ``build/exp/psm_A.log``, ``psm_B.log`` and ``psm_C.log`` (each log's name matches
its grid file's). Each log has, for each net::

   [INFO PSM-0073] Using bump pattern with x-pitch 43.0000um, y-pitch 43.0000um, and size 16.0000um with an reduction factor of 3x.
   Total power      : 1.04e-01 W

and then, ``psm_A.log``::

   Net              : VDD
   Worstcase IR drop: 4.35e-02 V
   Percentage drop  : 6.91 %
   Net              : VSS
   Worstcase IR drop: 2.75e-02 V
   Percentage drop  : 4.36 %

``psm_B.log``::

   Net              : VDD
   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.64 %
   Net              : VSS
   Worstcase IR drop: 1.06e-02 V
   Percentage drop  : 1.69 %

``psm_C.log``::

   Net              : VDD
   Worstcase IR drop: 9.08e-03 V
   Percentage drop  : 1.44 %
   Net              : VSS
   Worstcase IR drop: 9.09e-03 V
   Percentage drop  : 1.44 %

In the same session's power report (``build/flow/surat_msm/logs/asap7/surat_msm/base/pw.log``,
17:14 UTC) a register file draws 5.84e-03 W, the queue RAM 2.99e-03 W, and ``u_tile3``
0.00e+00 W: PSM's figures leave the tiles' own power out, so they compare grids, not the
sign-off figure.

Diagnosis
=========

From the document Surat-MSM: physical implementation (section Top, item Power) and the drop map
of the first sign-off read in 20 um bins (commit 3b14b1b): the drop is under 6 mV at the die's
edges, 8 to 12 mV at the tiles and 19 to 25 mV at the bank pairs in the spine, so it comes from
the grid around the register files, not from the bump pattern. From M5 up every metal has about 0.35 to 0.45 ohm a square in the
platform's layer resistances; a 1.6 um strap every 21.6 um is a sheet of about 5.4 ohm a square
in its direction, and the register files draw the most current per area (about 5.8 mW each in
8.36 x 28 um).

Fix
===

Commit 1b8007d, the straps of grid C in ``flow/surat_msm/pdn.tcl``: M7 straps at 5.4 um a pair
(was 10.8), M8/M9 mesh at 5.4 um a pair (was 21.6), M6 straps at 2.7 um across each register file
and the queue RAM; bump pads join every M9 strap of their net under them, at the same 43.2 um pad
pitch.

Figures
=======

=====================================  =========  =========  ==============================
run                                    VDD        VSS        read from
=====================================  =========  =========  ==============================
sign-off, first grid (920d4e4)         3.32 %     3.62 %     committed sign-off excerpt
PSM, grid A (first grid)               6.91 %     4.36 %     build/exp/psm_A.log
PSM, grid B                            1.64 %     1.69 %     build/exp/psm_B.log
PSM, grid C (as in 1b8007d)            1.44 %     1.44 %     build/exp/psm_C.log
sign-off, grid C, after the ECO        1.36 %     1.17 %     build/signoff/surat_msm/
                                                             report.json (record 015)
=====================================  =========  =========  ==============================

The top's limit is 1.4 %.
