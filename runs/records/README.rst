=====================
Surat-MSM run records
=====================

Short records of the flow's runs that decided something: a change to the RTL, the flow, the
power grid or the sign-off configuration, a sign-off verdict, or a finding left open. Failed and
stopped runs are recorded as well as the ones that closed an item. Each record is one
reStructuredText file, ``NNN-short-name.rst``, numbered in the order of the commits that record
the runs; the table of all of them, with their figures, is ``runs/runs.csv``.

What a record holds
===================

* The run: level, command or stage, settings, commit and date (UTC).
* The tool's own lines, quoted word for word from a log or from an excerpt committed in
  ``runs/``, with where they were read (``git show COMMIT:runs/...``, or a path under ``build/``
  with the log's time). Where neither is left (the build folder of the early runs was lost with
  an earlier machine), the record says so and quotes the commit message or the committed notes
  instead. No line or figure is made up.
* The diagnosis, with its source (commit message, code comment, document section); where the
  history gives none, the record says so.
* The fix (commit and what it changed), or "none yet".
* The figures before and after, each with the run that made it.

Documents are named by title and section. Records are written in English, in the industry's usual
terms.

The table
=========

``runs/runs.csv`` has comment lines at the top (starting with ``#``) that define every column,
then a header line and one row per level and run. A run that reaches several stages gets one row
per level, with the figures of the stage that decided; a sign-off run, a flat timing run and a
run of the project's own checks get rows of their own. An empty cell means that no excerpt, log
or commit message left that figure; no figure is estimated.

Adding a run
============

#. Write ``runs/records/NNN-short-name.rst`` with the next free number: a title underlined with
   ``=``, the fields ``:Run:`` (or ``:Runs:``), ``:Commit:`` (or ``:Commits:``), ``:Date:``, and the
   sections What was run, Tool lines, Diagnosis, Fix, Figures. Quote the tool's lines from the log
   before the build folder is rebuilt.
#. Add its rows to ``runs/runs.csv``: the figures from the excerpt or the log, the commit that
   records the run (the record must name it), the date, ``records/NNN-short-name.rst`` and a few
   words of result.
#. Add a line for it to the list of records below.
#. Check both::

      python3 runs/records/index.py           # or: make test-runs-table
      python3 runs/records/index.py --list    # the records and their rows

   ``index.py`` fails (exit status 1) on a missing or unknown column, a figure that does not
   parse, a level, stage, date or commit out of form, a commit that the repository does not have
   or that is older than the run's date, a row whose record does not exist or does not name the
   row's commit, a record without a title, and a record file that no row names. ``tests/test_runs_table.py`` runs it on this table and on
   the planted bad tables of ``tests/cases/runs_table/``.

Records
=======

=====  ==========================================================================================
001    LANES 6 placed runs (tile -151.4 ps, top -128.5 ps); LANES 3 and the tile's stage splits
002    Top placed with a -55.6 ps path through the grid port's drain; the one-hot select
003    First clock trees and routed runs of both levels (skew across levels about 201 ps)
004    Tile's first full sign-off: ir 0.621 %, port skew 59.8 ps, scan_out without buffers
005    Top clock tree stops in hold repair (RSZ-0060); rebuilt tree closes at +1.9 / +7.5 ps
006    Own checks' first run: channels 12.042 um against 12 um; 11.610 um after rounding down
007    Tile rebuilt on the new clock tree: SIGNOFF PASS (26 checks)
008    Top routed to GDS, first full sign-off: six checks fail (hold, slews, drop 3.62 %)
009    Top power grid: 3.62 % static drop; PSM on three grids; the denser grid (1.36 %)
010    ECO round routing only the changed nets: 440,000 violations, did not converge
011    ECO test round on the routed tile: fast hold +3.2 to +13.0 ps, routed clean
012    ECO round on the top breaks slow setup by 65 ps: no parasitics estimate for new nets
013    ECO round stops with EST-0104 after the clock leaf copy
014    First full sign-off of the ECO'd top: router patches lost, clock slew 78.0 ps
015    Rebuild at 64785c7: SIGNOFF PASS at both levels; flat skew 105.2 ps and SS hold -8.8 ps open
016    Tile clock: reset register's chain fixed once legal, aimed 18 ps early; spread 22.3 ps, PASS
017    Top clock, first attempt: leaves to the gated mean, chains ahead of the pin buffers (96.5 ps)
018    ECO keeping the untouched clock nets' wires: 41,592 violations, DRT-0206 on 15 clock nets
019    Top of b383095: flat skew 80.0 ps; drop 1.80 % and flat port setup -15.9 ps open
020    Clean-checkout make signoff at 7 threads: tile identical, top differs (tile pins 42 ps apart)
021    Top grid at half pitch: drop 0.89 % passes; flat hold at FF -4.6 ps from u_tile3
022    Clean make signoff of 6941935: tile PASS, top fails one slew pin (339 ps); flat passes
023    Clean make signoff of 89a2cc2: SIGNOFF PASS at both levels, flat passes; pytest missing
024    Release 1.0: --release SIGNOFF PASS at both levels; hand-off after a view script fix
025    Clean make signoff of c49160a: every item passed in one run (9630 s), figures as 023
026    Release bars on the build of c49160a; hand-off with early and late views of both levels
027    Hand-off views with setup tables over the input transition; release 1.1
028    Hand-off pairs through the driving cell, at six loads and over the clock's transition
029    ECO routing only the changed nets: the extraction took the kept wires' patches
030    The top built with the tile's early and late views and a clock plan for its hold
031    Build B with the ECO's second hold repair: two input-port hold misses, sign-off FAIL
032    Hand-off and views against flat timing with the tile's pair for the top's derates
033    Bench with the APB wait check around an APB reset: nine runs at every lane count pass
034    Build C: both levels SIGNOFF PASS with the port-net and clock-wire ECO; flat hold -2.11 ps
035    ECO with a 25 ps hold margin on build C: hold +8.5 ps, setup -14.1 ps
036    Build D: the ECO's touch-up pass and ports' allowance close flat hold; setup -10.3 ps
037    Build E: make signoff of 1927af5 passes; top setup +18.45 ps, hold +15.92 ps
=====  ==========================================================================================
