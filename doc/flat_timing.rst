=====================================
Flat timing across the hierarchy
=====================================

The project's own static timing of the routed design as one flat netlist: the top (``surat_msm``)
and its eight tile instances (``u_tile0`` .. ``u_tile7`` of ``msm_tile``), each read from its own
final netlist and parasitics, not from the tile's timing view. It gives the figures that only the
flat view has: the stall net and the broadcast nets across the tile boundary, and the clock skew
and insertion delay over every register of the top and the tiles (Surat-MSM requirements,
sections 3 and 5; architecture plan, sections 5 and 7).

.. contents::
   :local:

What it does
============

``flow/lib/flat_timing.tcl`` runs one OpenSTA (``sta``) session per mode and corner:

=============  ======  ==================================================  =====================
session        corner  Liberty of the standard cells                       SDC
=============  ======  ==================================================  =====================
func_ss        SS      ``WC_NLDM_LIB_FILES``                               surat_msm.func.sdc
func_ff        FF      ``BC_NLDM_LIB_FILES``                               surat_msm.func.sdc
scan_shift_ss  SS      ``WC_NLDM_LIB_FILES``                               surat_msm.scan_shift.sdc
scan_shift_ff  FF      ``BC_NLDM_LIB_FILES``                               surat_msm.scan_shift.sdc
=============  ======  ==================================================  =====================

Each session:

1. reads the Liberty files of its corner and the two macros' typical views
   (``fakeregfile_64x64.lib``, ``fakeram_256x128.lib``; the SDC derates their cells by 10%);
2. reads the tile's and the top's final netlists, links ``surat_msm``, reads the top's SPEF and
   the tile's SPEF once for each tile instance with ``read_spef -path u_tileN`` (the tile's SPEF
   is in the tile's own names);
3. sources the mode's SDC from the repository's root with ``::clock_tree_built`` set to 1 (so the
   port budgets count from the mean register arrival), the flow's ``MSM_SCAN_FREE`` unset (as in
   sign-off), then propagates every clock and turns on on-chip variation, recovery and removal
   checks and clock gating checks;
4. writes its results (below).

Every clock, including each tile's internal tree behind its clock pin, is timed from the ``clk``
port through the real cells and wires; nothing comes from a timing view.

How objects are found
---------------------

Everything is found by query on the linked netlist, from a few names that the RTL fixes:

* Stall register: from the enable (``ENA``) of the top's stall gate ``u_stall_gate.u_icg``, back
  through buffers and inverters (Liberty functions) to the register that drives it. Its chain is
  listed in the results.
* Tile stall gates: in each tile, the clock gate cells (``ICG*``) among the endpoints that the
  tile's ``stall`` pin reaches. Each tile must have at least one.
* Macro pins of the stall: the pins of ``fakeregfile_64x64`` and ``fakeram_256x128`` instances
  among the endpoints that the stall register reaches (the register files' ``wen_in`` and
  ``ren_in``, and the queue's ``we_in``, ``ce_in`` and the address bits that the stall reaches
  through its read pointer).
* Broadcast registers: the registers of ``u_broadcast`` (``rtl/top/msm_broadcast.sv``) among the
  startpoints that reach each tile's ``op_*`` pins. Registers of other units on those pins (the
  pass register on ``op_pass``) are named in the results and left out.
* Register clock pins: the clock pins of every register whose cell is a flip-flop (``DFF*``,
  ``SDF*``), in the top and the tiles; the macros' clock pins are listed apart. A register of
  another clock (``apb_pclk``) is counted and left out.

The stall slack is that of the paths from the stall register, through each tile's ``stall`` pin,
to its stall gate enable, and from the stall register to each macro pin; the top's own stall gate
is reported beside them. The broadcast slack is that of the paths from the broadcast registers
through a tile's ``op_*`` pins to the tile's registers.

The clock arrival at a register clock pin is the latency of the register's active edge from the
``clk`` port, late (max) and early (min), with the SDC's derates. Insertion delay is the largest
late arrival over the flip-flops; skew is the largest minus the smallest. The results also give
the spread within each tile and within the top's own flip-flops, and the ten earliest and ten
latest flip-flops by name.

Clock gates held open
---------------------

In OpenSTA a kit clock gate (``ICGx*``) whose ``ENA`` or ``SE`` is held at 1 by case analysis
passes no rising edge: the condition ``(ENA) + (!ENA * SE)`` on its falling arc disables the
default arc. In ``scan_shift`` (``scan_en`` high) every register behind a clock gate would then
have no clock. As in sign-off's timer view, each session reads a copy of the kit's sequential
Liberty files without that condition, written under the results folder
(``liberty/CORNER/``); the kit's files are not changed.

Parasitics and the SDC's loads
------------------------------

Once the timer has computed arrivals (the SDC's port budgets ask for the mean clock arrival), each
net keeps its reduced parasitic model, and a later ``set_load`` does not reach it. Sign-off reads
its flat SPEF again after the SDC for that. Here a second ``read_spef`` of the top detaches the
top's parasitic networks from the tiles' at the tile pins: at the driver of a stall net branch the
load fell from 17.0 fF (top and tile wires) to 13.7 fF. So the SPEFs are read once, before the
SDC, and the session refuses an SDC that sets a load after it asked for an arrival. The project's
SDCs set their loads first.

How to run
==========

From the repository's root, once both levels have a final database::

    make flat          # copies the inputs, then the four sessions (130 to 155 s each)
    make flat-check    # runs/flat/summary.txt; fails when a figure misses its target

``make flat-func_ss`` (and the like) runs one session; ``make -j4 flat`` runs the four side by side
(about 3.4 GB each). Make variables, with their defaults:

``FLAT_CPUS`` (12-14), ``FLAT_THREADS`` (4)
    processors the sessions are pinned to (``taskset``), and OpenSTA's threads.
``FLAT_TOP_V``, ``FLAT_TOP_SPEF``, ``FLAT_TILE_V``, ``FLAT_TILE_SPEF``
    the inputs; by default ``6_final.v`` and ``6_final.spef`` of each level under
    ``build/flow/LEVEL/results/asap7/LEVEL/base``.
``FLAT_MACRO_LIBS``, ``FLAT_DESIGN_CONFIG``
    the macros' Liberty, and the ORFS configuration whose ``ASAP7_USE_VT`` picks the standard-cell
    Liberty lists (``flow/surat_msm/config.mk``).
``FLAT_MODES`` (func scan_shift), ``FLAT_CORNERS`` (ss ff)
    the sessions.
``FLAT_IN``, ``FLAT_OUT``, ``FLAT_RUNS``
    the input copies (``build/flat/inputs``), the results (``build/flat/results``) and the
    summary's folder (``runs/flat``).

The flow rewrites the final databases while it runs. ``make flat`` first copies the four input
files into ``FLAT_IN`` (keeping their dates), so that all sessions read the same files; a copy is
kept only when the original's date and size did not change during the copy and it ends as its
format does (``endmodule``, ``*END``), and is tried again after 30 s otherwise.
``FLAT_IN/inputs.tsv`` lists each original with its date and size. The standard-cell Liberty
lists are asked of ORFS (``print-WC_NLDM_LIB_FILES``) with the top's configuration.

The session itself takes its settings from the environment (``FLAT_MODE``, ``FLAT_CORNER``,
``FLAT_SDC``, ``FLAT_LIBS``, the four input files, ``FLAT_OUT``; see the head of
``flow/lib/flat_timing.tcl``), so it can run without make::

    FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=constraints/surat_msm.func.sdc FLAT_LIBS="..." \
    FLAT_TOP_V=... FLAT_TOP_SPEF=... FLAT_TILE_V=... FLAT_TILE_SPEF=... FLAT_OUT=build/flat/results \
    taskset -c 12-14 sta -no_splash -exit flow/lib/flat_timing.tcl

What it writes
==============

In ``FLAT_OUT``, for each session ``MODE_CORNER``:

``MODE_CORNER.json``
    the figures, in ps: ``timing`` (worst setup and hold slack, total negative slack, violating
    endpoints, the five worst paths), ``stall`` (register, chain to the top's gate, worst setup and
    hold over the tiles' stall gates and the macro pins with their endpoints, each tile's figures,
    each macro pin's, the top's gate), ``broadcast`` (registers, endpoints, worst setup and hold,
    each tile's), ``clock`` (insertion delay, skew, early arrival range, spread per block,
    earliest and latest flip-flops, SRAM clock pins), ``parasitics`` (drivers without parasitics,
    and whether they have loads; drivers whose parasitics miss loads), ``inputs`` (each file's
    path, date and size), ``errors``, wall time per phase and peak memory.
``MODE_CORNER_paths.txt``
    ``full_clock_expanded`` reports of the five worst setup and hold paths and of the worst stall
    and broadcast paths.
``MODE_CORNER_arrivals.tsv``
    the late and early clock arrival at every flip-flop and macro clock pin of ``clk``.
``MODE_CORNER.log``
    the session's log (make).

A part that cannot be computed is written as ``{"error": ...}`` and listed under ``errors``; the
session goes on with the other parts.

``flow/lib/flat_summary.py`` (``make flat-check``) reads the four results and ``inputs.tsv`` and
writes ``runs/flat/summary.txt`` (generated): the files read with their dates, the repository's
commit, and per session each figure with PASS or FAIL. Targets:

* every slack (whole design, stall net, each tile's stall gate, the top's stall gate, broadcast
  nets), setup and hold, at least 0 ps at every corner run (the requirements' targets are at SS
  with hold also at FF; setup at FF is held to it too);
* clock skew at most 100 ps and insertion delay at most 595 ps at SS, late arrival (at FF shown for
  information).

It exits with 1 when a figure misses its target, and also when a session's results are missing or
unreadable, a figure or section is absent or not a number, a session recorded an error, the stall
or broadcast search found a problem (a tile whose stall pin reaches no clock gate, a macro pin
reached but not timed), a flip-flop got no clock, fewer than eight tiles were read, the sessions
read different files or not the listed copies, a driver with loads has no parasitics, or a
driver's parasitics miss some of its loads. It also counts the SPEF reader's warnings in each
session's log.

``tests/test_flat_summary.py`` shows the summary failing on planted faults (a skew of 150 ps, an
insertion delay of 600 ps, negative slacks, each section removed, a missing or truncated result,
different inputs, incomplete parasitics) and passing on a good result
(``tests/cases/flat/session_good.json``, written by hand). It runs no timing session.

Limits
======

* One corner per session, as sign-off times it; the clock figures at FF are for information. The
  macros have a typical view only, derated by 10% (the SDC).
* Coupling capacitances are taken as grounded; no crosstalk or noise analysis.
* A net whose name is also an instance's name (the flow's ``msm_clk_u_bank*``,
  ``msm_clk_u_queue_u_ram``, the tile's ``msm_clk_free_*`` and ``scan_out_*__buf``) loses the
  internal nodes of its SPEF network in OpenSTA (warning 1652: the reader takes ``NAME:N`` for a
  pin of the instance). Those nets are then timed with part of their wire, and so are the
  coupling capacitances to them; the clock nets of the register files and the queue RAM, and the
  clock chain of each tile's reset register, are among them. The summary fails on it
  (``parasitics``), until the flow gives those nets names of their own.
* Tile outputs that the top leaves unconnected (``psum_valid`` of ``u_tile1`` .. ``u_tile7``) give
  warning 1655 at their port in the tile's SPEF; they drive nothing.
* A register's clock arrival is taken at its active edge from the ``clk`` port; generated clocks
  and ``apb_pclk`` are not part of the skew.
* Hold inside a tile reads a few ps worse here than in the tile's own timing (its pins see the
  top's drivers and wires rather than the tile SDC's).
* Each session took 130 to 155 s and 3.3 to 3.4 GB (4 threads on 3 processors, about 208,000
  cells); of that, about 40 s reading the nine SPEFs and 50 s in the SDC, whose port budgets time
  the whole design twice for the mean clock arrival. ``make flat`` took under 10 minutes.

Views against flat timing
=========================

The chip's owner times the chip with the top's Liberty views (``surat_msm_CORNER_early.lib`` and
``surat_msm_CORNER_late.lib``, read with ``read_liberty -min`` and ``-max``), the flow and
sign-off time the top with the tile's plain views (``msm_tile_CORNER.lib``), and the top's view
sessions of the hand-off measure the top's views with the tile's early and late views
(``msm_tile_CORNER_early.lib`` and ``_late.lib``, read the same way). ``make flat-views``
(``flow/lib/flat_views.mk``) measures how far each view's setup and hold requirements are from
flat timing of the routed design, at SS and FF, and judges them: a view kinder than flat timing by
more than 5 ps at a pin, or a pin that flat timing constrains and the view does not, is a defect.
It reads the hand-off's views, netlists and parasitics (Surat-MSM hand-off views; ``make
handoff`` first).

The figures of the subsections Results and Causes come from the build of commit 64785c7 (results
of 3175c3f), before the view script left out the SDC's driving cells (commit d20a579), with
``write_timing_model``'s one view per corner for both levels. The subsection The top's early and
late views gives the runs on the hand-off of release 1.0 before and after the top's views became
a pair with the SDC's derates, and the subsection The tile's early and late views the run after
the tile's views became one too; the subsection Through the driving cell, at several loads and
clock transitions the runs on the build of 2026-12-24, of which ``runs/flat/views.txt`` holds
the last.

The top's early and late views
------------------------------

Two runs of ``make flat-views`` on the hand-off of release 1.0 (the final databases of the
clean-checkout ``make signoff`` of 89a2cc2, run record 024), the same netlists, parasitics and
tile views:

* before: commit cda9bec, 2026-12-23 14:53 UTC, the top's view as ``write_timing_model`` writes it
  (one file per corner, no derates, the latest clock-to-output standing for the earliest);
* after: commit 85aabd7, 2026-12-23 16:19 UTC, the top's early and late
  views (Surat-MSM hand-off views, section Liberty views), read with ``-min`` and ``-max`` and the
  view's cell kept from cell delay derates. The run took about 3.5 minutes (flat sessions 80 s and
  82 s).

How much kinder the top's view is than flat timing, the largest over each port group's ports (ps;
negative: the view is the more pessimistic; ``-``: no path in either):

====================  ================  ================  ================  ================
port group            SS setup          SS hold           FF setup          FF hold
                      before / after    before / after    before / after    before / after
====================  ================  ================  ================  ================
part_* in             33.0 / 2.3        36.9 / 3.3        20.2 / -0.9       24.5 / 2.1
part_* out            -13.2 / -0.3      53.9 / 1.4        -8.7 / -2.0       29.6 / 2.2
grid_* in             39.1 / 8.7        41.2 / 10.2       20.9 / 1.7        25.8 / 5.8
grid_* out            -3.2 / -0.3       93.9 / 1.4        -3.3 / -2.0       80.8 / 2.2
res_* in              41.5 / -1.1       34.8 / 2.7        25.4 / -1.8       22.8 / 1.4
res_* out             -2.3 / -0.3       260.8 / 1.4       -3.0 / -2.0       187.6 / 2.2
apb_* in              20.2 / -1.6       17.5 / 7.0        12.4 / -0.0       9.5 / 2.4
apb_* out             -10.5 / 3.2       25.0 / -0.9       -8.0 / -1.7       17.4 / 2.2
scan_* in             60.9 / 44.8       33.6 / 18.9       41.0 / 29.2       22.4 / 12.3
scan_* out            -10.1 / 3.3       47.7 / 33.7       3.4 / 4.9         29.8 / 20.3
rst_n, apb_presetn    87.2 / -2.1       - / -             60.5 / -3.0       - / -
====================  ================  ================  ================  ================

Largest: before 87.2 ps for setup (``rst_n``) and 260.8 ps for hold (``res_data[4]``) at SS, 60.5
and 187.6 ps at FF; after 44.8 ps (``scan_in[9]``) and 33.7 ps (``scan_out[8]``) at SS, 29.2 ps
(``scan_in[9]``) and 20.3 ps (``scan_out[0]``) at FF. Ports kinder by more than 5 ps after: 39
for setup and 75 for hold at SS, 16 and 31 at FF (every one of them ``scan_*``, ``grid_*`` or
``apb_*`` inputs or ``scan_*`` outputs). The tile's view is the same in both runs (kinder by up
to 52.7 ps for setup and 39.1 ps for hold at SS, 32.1 and 21.6 ps at FF), as it must be: the top
was built and signed off with it.

What each change gave, from the runs between (commits f8a25e8 and 4fcc59d, not committed as
excerpts): the derates and the earliest clock-to-output alone brought the outputs' hold from
260.8 ps to 11 to 16 ps at SS and the inputs' setup and hold of the top's own registers within
10.2 ps; the resets stayed 73.7 to 77.2 ps kinder until their setup figures left out the clock
latency, as their ``set_max_delay -ignore_clock_latency`` does (then -2.1 ps); the outputs' arrivals stayed
late in the view, hold up to 15.8 ps kinder (``grid_dr_valid``) and setup up to 12.6 ps more
pessimistic (``part_ready``), until the clock-to-output tables were set at the SDC's load (then
within 3.3 ps). The cause: ``write_timing_model``'s table takes the output driver's delay at the
lumped load (``res_data[35]`` at SS: the view's arrival 942.5 ps after the clock
port, flat timing's 928.9 ps), where the routed net puts the wire's resistance between the driver
and the port's 5 fF.

What still differs, and why:

* The scan ports (up to 44.8 ps for setup at ``scan_in[9]``, 33.7 ps for hold at
  ``scan_out[8]``, SS). Their paths run through the tiles: ``scan_in[9]`` ends at
  ``u_tile4/opr_off_yz[30]``, ``scan_out[0]`` starts at ``u_tile0/u_basis.t_cur[3]``. The top's
  views are measured on the top with the tile's views, as the top's flow and sign-off time it,
  and those keep ``write_timing_model``'s properties: no derates and one clock-to-output (the
  tile's own rows of the excerpt: ``scan_in`` 45.1 ps for setup, ``scan_out`` 32.3 ps for hold at
  SS). The top's figures are now measured with the tile's early and late views; the subsection
  The tile's early and late views gives what that removed and what remains.
* The inputs' slews (``grid_*`` up to 10.2 ps for hold and 8.7 ps for setup, ``apb_*`` 7.0 ps for
  hold, SS). The views are measured with a 20 ps transition at every input
  (``flow/lib/abstract.tcl``); at the level above the hand-off SDC's ``BUFx2`` drives the port's
  load, 11.9 fF at ``grid_ld_data[28]``, with a 78.7 ps edge at SS. A slower edge lengthens the
  first stage behind the pin and moves the registers' setup and hold times; the views' scalar
  checks cannot follow the slew.
* The clock-to-output tables are exact at the SDC's 5 fF only; the output transitions and the
  clock tree paths are ``write_timing_model``'s, without derates (the clock tree paths inform the
  chip's tree builder, the timer does not use them: at SS the late view's 401.5 to 488.5 ps
  against flat timing's 387.0 to 520.3 ps at the top's registers and memory clock pins).

The tile's early and late views
-------------------------------

The hand-off now also writes the tile's views as an early and a late view per corner, by the
top's method, beside its plain views (Surat-MSM hand-off views, section The tile's early and late
views), and the top's view sessions read that pair instead of the plain view. ``make flat-views``
at commit 4744ce5 (2026-12-23 16:43 UTC, ``runs/flat/views.txt``; ``make handoff`` with the
content of commit 314d61a first, on the same build) judges the tile's plain view and its pair in
the same run, and the top's view measured with the pair. The run took 3 minutes 7 seconds (flat
sessions 64 s and 71 s, each ``tile_pair`` session 9 to 10 s). The before figures of the top
are those of the run of 85aabd7 above.

How much kinder the top's view is than flat timing at its scan ports, the largest over the group
(ps; the other port groups are unchanged, as in the table above):

==============  ================  ================  ================  ================
port group      SS setup          SS hold           FF setup          FF hold
                before / after    before / after    before / after    before / after
==============  ================  ================  ================  ================
scan_* in       44.8 / 28.0       18.9 / 5.3        29.2 / 19.2       12.3 / 2.0
scan_* out      3.3 / 4.7         33.7 / 4.5        4.9 / 10.6        20.3 / 5.3
==============  ================  ================  ================  ================

The top's largest are now 28.0 ps for setup (``scan_in[9]``) and 10.2 ps for hold
(``grid_dr_ready``, the input slew below) at SS, 19.2 ps and 5.8 ps at FF. Ports kinder by more
than 5 ps: 37 for setup and 45 for hold at SS, 9 and 5 at FF (39, 75, 16 and 31 before).

How much kinder the tile's views are than flat timing in the top, over the eight tiles' pins of
each group: the plain view (``tile_view``) / the early and late views (``tile_pair``), the same
run (ps):

==============  ================  ================  ================  ================
pin group       SS setup          SS hold           FF setup          FF hold
                plain / pair      plain / pair      plain / pair      plain / pair
==============  ================  ================  ================  ================
op_* in         52.7 / 36.4       17.8 / 1.3        30.5 / 20.5       10.8 / 0.8
cfg_parity in   47.9 / 32.0       14.7 / -1.9       32.1 / 22.4       10.8 / 0.8
rd_data in      37.7 / 21.4       16.8 / 0.2        17.7 / 7.8        10.6 / 0.7
scan_in in      45.1 / 28.4       19.0 / 1.7        30.5 / 20.5       11.6 / 1.3
stall in        21.8 / 20.2       -4.2 / -5.9       10.3 / 9.3        1.7 / 0.7
rst_sync_n in   30.5 / 17.9       7.2 / -5.9        16.5 / 9.3        4.4 / -2.9
acc_* out       -12.0 / 1.0       31.6 / 3.4        -7.7 / -0.9       18.4 / 3.1
psum_* out      -12.5 / 1.8       39.1 / 3.7        -7.0 / -0.5       21.6 / 3.2
rd_* out        -11.6 / 0.2       33.7 / 3.0        -7.7 / -1.5       18.6 / 3.3
scan_out out    -9.2 / 5.0        32.3 / 3.1        6.9 / 12.6        18.1 / 3.1
==============  ================  ================  ================  ================

The pair is within 3.7 ps of flat timing for hold at every pin (3.3 ps at FF), where the plain
view was up to 39.1 ps kinder; its outputs' setup is within 5.0 ps at SS. What remains, and why:

* The inputs' setup, up to 36.4 ps kinder at ``u_tile6/op_off[20]`` at SS (900 pins kinder by
  more than 5 ps, 764 at FF); the top's ``scan_in`` setup inherits it (28.0 ps at ``scan_in[9]``,
  whose path enters the tile at ``u_tile4/scan_in[1]``, 28.4 ps there). The pair is measured with a 20 ps
  transition at every input, as the top's; in the top the tile's inputs see far slower edges: at
  SS 280 ps at ``u_tile6/op_off[20]``, 197 ps at ``u_tile0/cfg_parity[2]``, 156 ps at
  ``u_tile3/rd_data[14]``, 153 ps at ``u_tile4/scan_in[1]``, 146 ps at ``u_tile2/stall`` (an
  OpenSTA session that loads the design as the ``tile_pair`` session of the run of 4744ce5,
  ``report_checks -fields slew``, not committed). A slower edge lengthens the first stage behind
  the pin; the views' scalar checks cannot follow it. That this is the whole remainder is likely,
  not shown: no run measured the pair at those slews. The subsection Setup and hold over the input
  transition below measures them so.
* The late clock-to-output at outputs with a large load in the top: ``u_tile5/scan_out[1]``
  drives 22.2 fF at FF and its latest arrival is 12.6 ps earlier than flat timing's (5.0 ps at
  SS), where ``acc_valid`` (10.3 fF) and ``psum_data[8]`` (18.7 fF) are within 1.8 ps (the same
  session at FF). The tables are exact at the tile SDC's 5 fF; away from it their slope is the
  driver's at the lumped load. The plain view was pessimistic there (by 9.2 ps at SS) because the
  top's SDC derates its whole clock-to-output by 5%, which the pair, carrying the tile's own
  derates, is kept from. The top's ``scan_*`` outputs inherit it (setup 4.7 ps at SS, 10.6 ps at
  FF).
* The plain view stays what it was (the top's flow and sign-off read it); its judgment is kept in
  the report beside the pair's and still fails by the 5 ps rule.

Setup and hold over the input transition
----------------------------------------

Both pairs' setup and hold requirements are now tables over the input pin's transition, measured
in the view session at 10, 20, 40, 80, 160 and 320 ps with the clock pins at 20 ps (Surat-MSM
hand-off views, section Liberty views). ``make flat-views`` at commit 5a25c07 (2026-12-23
18:34 UTC, ``runs/flat/views.txt``; ``make handoff`` with the content of that commit first, on the
clean build of commit c49160a, 910 s, every check passed; the figures took 56 to 59 s of each
tile view session and 115 to 119 s of each top view session) against the run of 7fda1bf on the
same build (scalars measured at 20 ps), the largest view minus flat slack (ps, positive: the view
is kinder):

==========================  ==================  ==================
pair and check              SS before / after   FF before / after
==========================  ==================  ==================
tile pair, setup            36.4 / 5.0          22.4 / 12.6
tile pair, hold             3.7 / 3.7           3.3 / 3.3
top pair, setup             28.0 / 4.7          19.2 / 10.6
top pair, hold              10.2 / 16.4         5.8 / 7.0
==========================  ==================  ==================

The tile's inputs now follow flat timing: at SS every input group's setup is within 3.2 ps
(``op_*`` 3.2, ``cfg_parity`` 3.1, ``rd_data`` 3.1, ``scan_in`` 3.1, ``stall`` 2.6 ps; 36.4,
32.0, 21.4, 28.4 and 20.2 before) and hold within 3.0 ps; at FF setup within 3.2 ps. The tile
pair's largest are now its outputs' clock-to-output at ``u_tile5/scan_out[1]`` (5.0 ps at SS,
12.6 ps at FF), whose table is exact at the tile SDC's 5 fF while the top loads it with 22.2 fF
(above). Pins of the tile pair kinder by more than 5 ps: none at SS, 4 at FF (900 and 764
before, all inputs' setup). The top's ``scan_in`` setup, which followed the tile's inputs, is
4.1 ps at SS (28.0 before); its largest setup is ``scan_out[11]`` (4.7 ps at SS, 10.6 ps at FF,
the tile's clock-to-output again).

The top's hold at its own inputs became kinder: ``grid_dr_ready`` 16.4 ps at SS (10.2 before),
``scan_in[13]`` 11.7 ps (5.3 before), ``grid_ld_data[0]`` 7.0 ps at FF; ports of the top kinder by
more than 5 ps: 25 for hold and none for setup at SS, 7 and 4 at FF (45, 37, 5 and 9 before).
The cause is not established: at the level above the hand-off SDC's ``BUFx2`` drives the ports
(78.7 ps at ``grid_ld_data[28]``, above), close to a measured point of the tables (80 ps), so
linear interpolation alone is an unlikely cause; no run has yet compared the transition at
``grid_dr_ready`` in the ``top_view`` session with flat timing's. The top's late view at SS
(the hand-off of that run) lowers the pin's hold from 314.3 ps at 20 ps to 307.5 ps at 80 ps
(falling data edge; 328.5 to 324.0 ps rising), about the 6.2 ps by which the pin became kinder:
flat timing's hold there does not fall with the edge as the view session's does.

Since commit 96aaff8 each hold table carries its largest measured requirement at every point, so
that a slower edge takes no credit for hold; setup keeps its table. ``make flat-views`` at
96aaff8 (2026-12-23 19:00 UTC, ``runs/flat/views.txt``; ``make handoff`` at that commit first,
on the same build, 773 s on 15 cores, every check passed), largest view minus flat slack (ps) and
the number of pins or ports kinder by more than 5 ps:

==========================  ======================  ======================
pair and check              SS (pins over 5 ps)     FF (pins over 5 ps)
==========================  ======================  ======================
tile pair, setup            5.0 (0)                 12.6 (4)
tile pair, hold             3.7 (0)                 3.3 (0)
top pair, setup             4.7 (0)                 10.6 (4)
top pair, hold              9.2 (1)                 5.4 (5)
==========================  ======================  ======================

The top's hold at ``grid_dr_ready`` is 9.2 ps kinder at SS (5.4 ps at FF); with scalars measured
at 20 ps it was 10.2 ps, so most of it has a cause other than the input transition, not yet
established. The tile pair's hold is at most 33.6 ps pessimistic (``u_tile4/op_off[3]``, SS),
and the top's 24.1 ps (``scan_in[9]``). The remaining setup figures are the tile's
clock-to-output at ``scan_out`` under the top's 22.2 fF load.

The outputs' clock-to-output did not follow the clock pin's transition, nor the setup and hold
the related pin's (the tile's clock pins see 17 to 199 ps in the top); the next subsection
measures both.

Through the driving cell, at several loads and clock transitions
----------------------------------------------------------------

Three changes to both pairs (Surat-MSM hand-off views, section Liberty views), made on the build
of 2026-12-24 (``make final`` of commit a3fd6be; tile final 02:35 UTC, top 04:02 UTC):

* hold at the inputs measured through the hand-off SDC's driving cell (``BUFx2``), plus that
  cell's delay into the view's pin capacitance as a lumped load;
* clock-to-output and output transition tables measured at external loads of 0 to 80 fF;
* setup, hold and clock-to-output over the clock pin's transition (10 to 320 ps).

``make handoff`` with that code (commit a8aefe7, started 04:12 UTC, 1884 s on cores 8 to 14,
every check passed) and ``make flat-views`` at 26dbab0 (04:51 UTC, 4 minutes;
``FV_PATHS='from:grid_dr_ready to:scan_out[11] through:u_tile5/scan_out[1]
from:grid_ld_data[0]'``). The cause at ``grid_dr_ready``, read from its hold path in the ``flat``
and the ``top_view`` session: in flat timing the driving cell's delay to the loads of the routed
18.2 fF net is 66.5 ps (the timer counts a driving cell's delay, the net's wire included, into
the edges from the port to its loads, here to ``input604/A``); in the wrapper the driving cell
drives the view's pin, 18.3 fF lumped, in 45.9 ps, and the view's requirement, measured from an
ideal 20 ps edge at the port, holds the wire's own delay behind that edge as well. The two
count the wire twice, and the view's data came late: hold kinder. Measured through the same
driving cell and raised by its delay into the lumped pin, the requirement rose by 9.6 ps (rising
data) and 7.2 ps (falling) at SS; every input of the top is now within flat timing for hold
(``grid_*`` in: -0.2 ps at SS and FF, was 9.2 and 5.4 ps kinder). The test case
``tests/cases/handoff_views/rc_block`` shows the same (a 3 kOhm, 45 fF input net: 17.1 ps kinder
before, 0.2 ps pessimistic after).

At the tile, the loads' tables brought ``u_tile5/scan_out[1]`` at FF from 12.6 ps kinder to
3.3 ps: at its 22.2 fF in the top the measured table is 1.75 ps/fF steep (5 to 20 fF, rising,
latest), ``write_timing_model``'s 1.16 ps/fF. What remained was one offset at most of the tile's
pins: the inputs' setup up to 3.7 ps kinder and the outputs' hold up to 5.2 ps at SS. The path
through ``u_tile5/scan_out[1]`` in both sessions gives it: in the early analysis the top's
``msm_clk_u_tile5_0`` drives 2.99 fF in the ``tile_pair`` session (the view's clock pin,
2.82 fF, the net's largest capacitance) against 2.13 fF in flat timing, and the tile's clock
pin is reached 2.35 ps later (230.96 against 228.61 ps at SS); the late analysis agrees within
0.1 ps (2.99 against 2.93 fF). A late capture clock makes the inputs' setup kinder, a late launch
the outputs' hold. Since commit 9ea3db7 the early view's input pins carry the net's smallest
capacitance.

Two things remain that the tables do not model at the top's nets, both at outputs: the load is
measured lumped at the tile's pin, where the top's resistive wires shield part of it (the
earliest arrival late by up to about 2.8 ps at SS, the 5.2 ps less the 2.35 ps of the clock),
and the late view's transition at ``u_tile5/scan_out[1]``, degraded along the top's net in the
``tile_pair`` session, reaches ``wire1968/A`` at 119.3 ps against 147.8 ps in flat timing at FF,
so that buffer is 2.9 ps faster (27.1 against 30.0 ps) of the 3.3 ps by which the pin was kinder.
The tile's pair carries a 4 ps margin for them (``HANDOFF_VIEW_MARGIN_msm_tile``), since the top's
flow is to read that pair; the top's pair carries none.

With both (``make handoff`` at 4de7b0b, 05:08 to 05:35 UTC, 1608 s, every check passed; the figures
took 191 to 197 s of each tile view session and 171 to 302 s of each top view session, against 56
to 59 s and 115 to 119 s at 96aaff8) ``make flat-views`` passes: at c3a3f14 (05:44 UTC,
``runs/flat/views.txt``; the same figures at 4de7b0b with the tile pair judged by 5 ps) "No
defect.", and "The tile's early and late views: 0 pin(s) and check(s) kinder than flat timing at
all". Largest view minus flat slack (ps; negative: nowhere kinder), and the pins or ports kinder
by more than 5 ps:

==========================  ======================  ======================  ======================
pair and check              96aaff8 SS / FF         26dbab0 SS / FF         c3a3f14 SS / FF
==========================  ======================  ======================  ======================
top pair, setup             4.7 / 10.6              4.6 / 3.1               0.7 / 0.7
top pair, hold              9.2 / 5.4               6.5 / 2.7               0.8 / 0.9
tile pair, setup            5.0 / 12.6              3.7 / 3.3               -3.8 / -0.7
tile pair, hold             3.7 / 3.3               5.2 / 2.3               -2.3 / -3.2
pins over 5 ps (pairs)      14                      8                       0
==========================  ======================  ======================  ======================

The run of 96aaff8 was on the build of c49160a, the other two on the build of 2026-12-24; the
tile's plain view gives the same figures on both (52.7 / 39.1 ps at SS), and it is reported, not
judged (3836 pins and checks kinder by more than 5 ps). The top's ports are now within 0.9 ps of
flat timing at every group, its most pessimistic ports ``scan_in[9]`` (hold, 29.9 ps at SS) and
``grid_dr_ready`` (setup, 16.6 ps at SS). Without its 4 ps margin the tile's pair would be kinder
by up to 3.3 ps (setup at ``u_tile5/scan_out[1]``, FF) and 1.7 ps (hold at ``u_tile7/scan_out[0]``,
SS): every figure of the pair moves by the margin. The top's view sessions read the pair with its
margin, and the top's view is within 0.9 ps as above; the top's flow, once it reads the pair,
pays 4 ps on every path through a tile pin.

Method
------

``flow/lib/flat_views.tcl`` runs four OpenSTA sessions at each corner, all under one SDC: the
top's hand-off SDC of mode func with its reference pins left out, so that every port budget counts
from the clock's edge at the port (``build/flat/views/compare.sdc``; the slacks are therefore not
the block's own, only their differences count). Clock reconvergence pessimism removal is off in
every session, so that a required time at a pin does not depend on where the path starts; the
other settings are flat timing's (propagated clocks, on-chip variation, recovery/removal and clock
gating checks, the clock gates' mended Liberty).

``flat``
    both levels' netlists and parasitics, loaded by flat timing's own procedure (``flat::load``
    of ``flow/lib/flat_timing.tcl``);
``top_view``
    a netlist with one instance of the top's view (``flow/lib/flat_views.py wrapper``); the
    top's early view read with ``read_liberty -min``, its late view with ``-max``, and the view's
    cell kept from the SDC's cell delay derates, which the views carry, as the chip's owner reads
    them. The session records what it read, and ``compare`` fails when it did not read the pair
    so;
``tile_view``
    the top's netlist and parasitics with the tile's plain view for the eight tiles, as the flow
    and sign-off time the top;
``tile_pair``
    the same with the tile's early view read with ``read_liberty -min``, its late view with
    ``-max``, and the tile's cell with the SDC's cell delay derates (0.95 and 1.05,
    ``FV_VIEW_SDC_DERATES``), as the top's flow, sign-off and view sessions of the hand-off read
    them: the tile's pair is written for a level above that derates it as any cell (Surat-MSM
    hand-off views, section The tile's early and late views). Until commit f5401a5 the pair
    carried the tile's derates and the session kept the tile's cell from the SDC's; the runs
    recorded in this document were made so. The session records what it read, and ``compare``
    fails when it did not read the pair so.

``surat_msm`` view: the worst setup and hold slack of each port (paths from an input, to an
output) in ``top_view`` against ``flat``; the difference view minus flat is how much kinder the
view is. A port that reaches no cell or is held constant has no path. The clock: the view's clock
tree path on ``clk`` against the flat latencies, counted from the clock port's own arrival.

``msm_tile`` view: at each pin of each tile, the worst slack of the paths through it, in
``tile_view`` (at the view's input pin; over the top's loads of an output) against ``flat`` (over
the tile's own loads of an input's net, the top's loads of an output's net). The requirement is
given in the view's frame: for an input, the setup or hold time at the pin against the tile's
clock pin, the view's from its Liberty and flat's as the view's plus the difference of the
slacks; for an output, the clock-to-output at the pin (latest for setup, earliest for hold). The
view's setup and hold times are also derived from the ``tile_view`` session's arrivals and
slacks and must equal the Liberty's within 0.5 ps, which checks the frame. The clock: the view's
clock tree path against each tile's register latencies less the arrival at its clock pin.
``msm_tile early/late`` views: the same with the ``tile_pair`` session, the setup and hold times
taken from the late view (the pair's are equal), in tables and defects of their own.

``flow/lib/flat_views.py compare`` writes ``build/flat/views/views.txt`` (the tables),
``pins_ss.tsv`` and ``pins_ff.tsv`` (every pin and check) and the excerpt
``runs/flat/views.txt`` (generated). It exits with 1 on a defect, and when a session's file is
missing, truncated, holds an error or a line it cannot read, or a figure is missing. Defects are
judged on the pairs of views, the top's and the tile's early and late views, with
``FV_THRESHOLD`` (5 ps) and ``FV_TILE_PAIR_THRESHOLD`` for the tile's pair (by default the
same). The tile's plain view, which the top's flow and sign-off were built with and which the
hand-off keeps byte for byte, is compared and reported the same way, with the count of its pins
kinder than the threshold, but does not fail the run: it cannot change without building the top
again. The summary also counts the tile pair's pins kinder than flat timing at all.
``FV_PATHS`` (``from:PORT``, ``to:PORT`` or ``through:PIN`` words) makes every session write those
paths, the worst of each check with slews and loads, beside its figures
(``build/flat/views/sessions/SESSION.paths.txt``), so that the same path can be read in flat
timing and with a view.
``tests/test_flat_views.py`` (``make test-flat-views``) runs it on planted sessions
(``tests/cases/flat_views/``): a good set passes; a plain tile view kinder by 10.1 ps is reported
and no defect, a top view kinder by 11.0 ps and an arc missing from a view are defects, and a tile
pair 12 ps kinder at one pin is one under a tile pair threshold of 0 ps; a truncated or unreadable session, an
error record, a session whose arrivals contradict the Liberty, a missing session, a view
without a clock tree path, a ``top_view`` session that read one view for both checks and one
that left the view's cell with the SDC's cell derates fail; so do a ``tile_pair`` session that
read the tile's plain view, one that left the tile's cell with the SDC's cell derates, and a
missing ``tile_pair`` session, and a pair 12 ps kinder than flat timing for hold is a defect.

Each flat session took about 70 s, each view session 4 to 12 s; ``make flat-views`` took
2 minutes 51 seconds (the run of 2026-12-22 below). With the ``tile_pair`` sessions, in the run of
4744ce5: flat 64 and 71 s, view sessions 4 to 12 s, 3 minutes 7 seconds in all.

Results
-------

From ``make flat-views`` of 2026-12-22 (23:40 UTC) on the hand-off of the final databases of the
rebuild at commit 64785c7 (results committed in 3175c3f; tile of 17:23 UTC, top of 21:00 UTC).
Figures in ps; "kinder" is the largest of view minus flat slack over the group's pins.

Largest differences:

=========  ======  ======================================  ======================================
view       corner  setup                                   hold
=========  ======  ======================================  ======================================
surat_msm  SS      +81.8 at ``apb_presetn``                +283.1 at ``res_data[39]``
surat_msm  FF      +62.1 at ``apb_presetn``                +203.3 at ``res_data[39]``
msm_tile   SS      +50.2 at ``u_tile1/cfg_parity[1]``      +45.3 at ``u_tile3/rd_data[13]``
msm_tile   FF      +45.2 at ``u_tile3/stall``              +24.9 at ``u_tile3/rd_data[13]``
=========  ======  ======================================  ======================================

Both views are defects at both corners: at SS 327 of the top's ports are kinder for setup and 398
for hold, and 1,583 tile pins (of the eight tiles) for setup and 1,081 for hold; at FF 281, 334,
1,012 and 1,022. The most pessimistic pins: -61.8 ps (setup, ``grid_ld_data[17]``, SS) at the top,
-40.0 ps (hold, ``u_tile3/stall``, SS) at the tiles.

``surat_msm`` view, kinder by (setup / hold):

====================  ==============  ==============
port group            SS              FF
====================  ==============  ==============
part_* in             32.0 / 42.4     21.1 / 26.7
part_* out            7.3 / 150.9     4.2 / 70.3
grid_* in             25.4 / 97.0     16.6 / 54.6
grid_* out            13.2 / 107.6    13.7 / 51.7
res_* in              33.9 / 40.2     23.9 / 25.5
res_* out             14.5 / 283.1    12.5 / 203.3
apb_* in              17.1 / 24.1     11.2 / 12.1
apb_* out             11.6 / 9.4      5.1 / 7.5
scan_* in             53.7 / 79.8     40.6 / 46.1
scan_* out            36.5 / 18.0     31.6 / 10.9
rst_n, apb_presetn    81.8 / none     62.1 / none
====================  ==============  ==============

Unconnected ports (12 of ``apb_*``, 31 of ``part_data``), 5 of ``res_data`` and ``scan_en`` (held
at 0) have no path. The resets' figures are the view's rendering of a path delay
(``set_max_delay -ignore_clock_latency``) as a setup arc against the clock. The clock: the view's clock tree path on ``clk`` is 181.6 to 519.8 ps at SS
(133.0 to 358.6 at FF); flat, the top's registers and memory clock pins lie at 403.9 to 557.4 ps
(259.3 to 382.0), every flip-flop of both levels at 373.7 to 536.7 ps (245.5 to 382.0). The
view's earliest figure is a tile clock pin; its latest falls 17 ps before the latest flip-flop at
SS.

``msm_tile`` view, at the eight tiles' pins, kinder by (setup / hold):

=================  ==============  ==============
pin group          SS              FF
=================  ==============  ==============
stall in           43.4 / -6.6     45.2 / -2.2
op_* in            44.5 / 40.8     28.1 / 22.4
cfg_parity in      50.2 / 26.5     29.4 / 15.5
rd_data in         29.5 / 45.3     13.9 / 24.9
rst_sync_n in      27.1 / 34.1     12.7 / 17.4
scan_in in         45.1 / 40.9     32.9 / 23.2
rd_* out           26.7 / 14.9     14.9 / 8.0
acc_* out          26.3 / 14.3     14.5 / 8.0
psum_* out         26.3 / 21.3     15.1 / 11.1
scan_out out       28.4 / 12.9     17.8 / 6.7
=================  ==============  ==============

``scan_en`` is held at 0 in mode func and has no path; seven ``psum_*`` outputs are unconnected.

Per tile, the flat setup and hold time at the inputs at SS (the largest over each group's pins,
in the view's frame), against the view's:

=============  =====  ======  ======  ======  ======  ======  ======  ======  ======
group          check  view    tile0   tile1   tile2   tile3   tile4   tile5   tile6   tile7
=============  =====  ======  ======  ======  ======  ======  ======  ======  ======
stall          setup  79.8    90.3    87.5    92.1    123.2   80.9    77.1    90.5    94.3
stall          hold   -43.1   -69.1   -61.0   -68.3   -83.1   -53.2   -49.7   -66.2   -72.2
op_*           setup  48.6    72.1    89.6    89.7    72.8    84.4    90.4    90.3    90.4
op_*           hold   117.3   135.3   115.3   118.1   147.0   123.2   121.8   118.8   124.8
cfg_parity     setup  -71.8   -29.3   -21.6   -36.7   -52.1   -29.4   -29.8   -38.1   -37.5
cfg_parity     hold   110.6   133.3   121.4   122.6   135.7   122.3   125.3   121.7   120.6
rd_data        setup  -38.4   -22.8   -10.2   -9.4    -28.8   -12.2   -11.1   -12.6   -11.0
rd_data        hold   139.2   174.2   160.2   160.6   181.1   159.7   159.0   161.8   162.2
rst_sync_n     setup  -120.2  -103.3  -98.0   -97.2   -115.0  -94.8   -96.4   -105.2  -93.1
rst_sync_n     hold   154.0   172.4   166.7   165.5   188.2   167.8   169.1   176.8   164.8
scan_in        setup  -69.9   -65.3   -53.7   -56.3   -71.0   -24.8   -48.2   -52.1   -49.3
scan_in        hold   115.4   149.2   136.0   136.0   156.3   117.2   129.4   128.4   132.4
=============  =====  ======  ======  ======  ======  ======  ======  ======  ======

At FF the same pattern, smaller: for example ``op_*`` setup 27.7 in the view against 39.1 to
48.3, ``rd_data`` hold 95.3 against 106.7 to 119.0, ``stall`` setup 40.9 against 43.2 to 86.1
(``u_tile3``). The tile's internal clock latency behind its clock pin: the view's clock tree path
186.3 to 248.0 ps at SS; flat 179.4 to 267.0 ps in ``u_tile1`` and ``u_tile4`` to ``u_tile7``,
191.7 to 280.4 in ``u_tile0`` and 197.1 to 288.5 in ``u_tile3`` (114.3 to 139.0 against up to
159.9 at FF).

Causes
------

Separate sessions, not part of ``make flat-views``, timed the tile alone (its netlist and
parasitics under its hand-off SDC of mode func without reference pins) against a wrapper of its
view at SS, with and without the SDC's derates, and with a view written without driving cells
(below). They separate four causes:

* The SDC's driving cell on the data inputs is counted into the view's input arcs
  (``write_timing_model`` includes a port's driving cell in every arc from it), and the level
  above counts its own driver again: without derates the tile's inputs came out 4 to 26 ps
  pessimistic for setup and 7 to 26 ps kind for hold (``rd_data`` the widest). At the top the SDC's buffer drives up to 24 fF at
  a port (63.8 ps into ``grid_ld_data[8]`` at SS), which is the bulk of the top's input hold
  figures. With the driving cells left out of the view (20 ps of input transition instead), the
  tile's inputs came within -0.2 to 6.9 ps for setup and -1.6 to 4.0 ps for hold of flat timing,
  without derates.
* ``write_timing_model`` sets the SDC's derates aside while it writes the view, so the 5% of
  on-chip variation on the tile's internal clock and data paths is missing from its setup and hold
  arcs: 12 to 21 ps kinder for setup and 13 to 17 ps for hold at the tile's inputs at SS (1 to
  2 ps at ``stall``, which reaches the clock gate at the clock entry). The same holds for the top's
  view, and its memories' 10%.
* The view carries one clock-to-output delay, the latest, which also stands for the earliest: the
  tile's outputs were 11 to 21 ps kind for hold alone; at the top, ``res_data`` 283 ps (in flat
  timing at SS its earliest arrival at ``res_data[39]`` is about 400 ps before its latest),
  ``part_ready`` 151 ps, ``grid_ld_ready`` 108 ps.
* In the top, the tile pins see slews that the views' scalar arcs, written at a buffer's slew and
  an ideal clock edge, do not follow: 100 to 330 ps at data inputs and, at the clock pins, 105 ps
  at ``u_tile0`` and 199 ps at ``u_tile3`` at SS (the others 17 to 23 ps; ``tile_view`` session,
  the view's pin capacitance). A slow data edge lengthens the tile's first stages, which makes
  flat setup worse; a slow clock edge delays the tile's registers (the internal latencies above),
  which makes flat hold worse. A tile view written with 300 ps of input transition came within 8
  to 23 ps for setup in the top at SS (against 35 to 55 ps with 20 ps), and 39 to 73 ps kinder
  for hold: setup and hold arcs need different slews.

The hold miss of flat timing at ``u_tile3/rst_n$_DFF_P_/SI`` (-8.8 ps at SS) is a path inside the
tile, from a register behind the stall gate to the reset input register on the free clock branch,
both clocked through the tile's clock pin. A view has no arc for a path between two registers of
the block, so neither view can show it; the top's timing with the tile's view passes it. Its
cause is the same slow clock edge at ``u_tile3``'s clock pin: 188.7 ps of slew at the stall gate's
clock pin inside the tile in flat timing, where the tile's own timing, with its SDC's buffer on
the clock, passes with +0.3 ps.

What would bring the views closer (proposed, not applied: ``flow/lib/abstract.tcl`` is an input
of the flow):

* In ``flow/lib/abstract.tcl``, read the SDC without its driving cells and give the inputs a
  transition instead; measured above on the tile (``MSM_VIEW_INPUT_SLEW`` 20 ps)::

     # No driving cell in a view: write_timing_model counts a port's driving cell
     # into every arc from that port, and the level above drives each pin with its
     # own cells. The SDC's set_driving_cell is left out while it is read; the
     # inputs get a transition instead (ps).
     rename ::set_driving_cell ::msm_abstract_set_driving_cell
     proc ::set_driving_cell { args } { }
     read_sdc $::env(MSM_SDC_FILE)
     rename ::set_driving_cell {}
     rename ::msm_abstract_set_driving_cell ::set_driving_cell
     set data_inputs [all_inputs -no_clocks]
     set_input_transition $::env(MSM_VIEW_INPUT_SLEW) $data_inputs
     foreach port [all_inputs] {
       if { $port ni $data_inputs } {
         set_input_transition $::env(MSM_VIEW_CLOCK_SLEW) $port
       }
     }

  in place of its ``read_sdc $::env(MSM_SDC_FILE)``, with the two slews set by the Makefile's
  ``tile_abstract`` (20 ps each in the measurement; the view it wrote was the same as with one
  transition on every input).
* Setup arcs at the slowest input slew that the level above keeps, hold arcs at a fast one: two
  ``write_timing_model`` runs in the session, the setup groups of the first merged into the second.
* The derates and the earliest clock-to-output do not come through ``write_timing_model``; a
  step after it in the same session can measure them per pin and rewrite the view's values as an
  early and a late view, as the hand-off now does for both levels (subsections The top's early
  and late views and The tile's early and late views). The tile's plain views, which the top was
  built and signed off with, keep them out: the top's flow and sign-off need a margin for them
  (in the order of 20 ps of setup and hold at SS), or time those paths flat, as this document
  does.
* The slow clock edges at ``u_tile0`` and ``u_tile3`` are the top's clock tree's: the nets that
  feed those two clock pins.
