==============================
Surat-MSM hand-off views
==============================

The files that each level hands to the level above: the tile (``msm_tile``) to the top, and the
top (``surat_msm``) to the chip. ``make handoff`` writes them from the final databases of both
levels into ``build/handoff/LEVEL/``; nothing of them is committed. What the chip's owner needs
besides the files (clocks, resets, budgets, power, scan) is in Surat-MSM integration notes.

.. contents::
   :local:

Running
=======

.. code-block:: text

   make handoff                                  # from the live build (build/flow)
   make handoff HANDOFF_FLOW_BUILD=OTHER/flow    # from another build folder of the same layout
   make flat-views                               # the views against flat timing (below)

``flow/lib/handoff.mk`` first copies each level's ``6_final.odb``, ``6_final.v``,
``6_final.spef``, ``6_final.gds`` and ``scan_chains.txt``, and the tile's views that the top was
built with (``msm_tile.lef``, ``msm_tile_{slow,typ,fast}.lib``), from
``HANDOFF_FLOW_BUILD/LEVEL/results/asap7/LEVEL/base`` into ``HANDOFF_WORK``
(``build/handoff/work``). A copy is kept only when the original's date and size did not change
while it was copied (the flow may be writing it), and a netlist or SPEF only when it ends as its
format does; otherwise it is tried again after 30 s. ``HANDOFF_WORK/inputs.tsv`` lists each
original with its date and size. Every OpenROAD session then runs through ORFS's ``run`` target
with ``HANDOFF_WORK/LEVEL`` as its ``WORK_HOME``, so that the flow's build is only read.

Make variables, with their defaults: ``HANDOFF_FLOW_BUILD`` (``build/flow``), ``HANDOFF_OUT``
(``build/handoff``), ``HANDOFF_WORK`` (``build/handoff/work``), ``HANDOFF_CPUS`` (11-14) and
``HANDOFF_THREADS`` (4) for the sessions, ``HANDOFF_PYTHON`` (``$PYTHON_EXE``, a Python with
KLayout's module, for the GDS), ``HANDOFF_VIEW_MARGIN_msm_tile`` (4) and
``HANDOFF_VIEW_MARGIN_surat_msm`` (0), the margin of each level's early and late views (ps).

The steps, in order: the tile's three Liberty views and its early and late views of each corner;
each level's SDC of each mode; the top's early and late Liberty views of each corner (its
sessions read the tile's early and late views); each level's LEF and netlist with supply connections;
each level's GDS; the copy into ``build/handoff/LEVEL/``; the checks, which write ``build/handoff/MANIFEST.txt`` (generated:
the inputs, every file with its size, checksum and maker, every check with PASS or FAIL). The
target fails when a check fails or cannot run.

A full run on a copy of the final databases of the rebuild at commit 64785c7 (the results
committed in 3175c3f) took 331 s (``make handoff HANDOFF_FLOW_BUILD=...`` on 2026-12-22 into an
empty ``build/handoff``, 4 threads on processors 11 to 14 while the flow ran on others; the
checks 4 s of it); every check passed. A second run took 397 s, with more of the flow's stages
running beside it. With the figures at six loads and six clock transitions and through the
driving cells, ``make -j3 handoff`` took 1608 s on cores 8 to 14 (7 threads) on the build of
2026-12-24 (commit 4de7b0b; each tile view session's figures 191 to 197 s, each top view
session's 171 to 302 s).

Files of each level
===================

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - file
     - content
     - made by
   * - ``LEVEL.gds``
     - the final stream; the top's holds the tile's layout (eight instances)
     - ORFS's final stage (``6_final.gds``); checked, and merged where the block is missing,
       by ``flow/lib/handoff_gds.py``
   * - ``LEVEL.lef``
     - the abstract: pins with their layers, obstructions (below)
     - ``flow/lib/handoff_physical.tcl`` (``write_abstract_lef -bloat_occupied_layers``) and
       ``flow/lib/handoff_lef.py``
   * - ``LEVEL.v``, ``scan_chains.txt``
     - the final netlist with the scan chains in, and the chain list (chain, position, flop)
     - ORFS's final stage (``6_final.v``); the chains by ``flow/lib/scan.tcl`` at placement
   * - ``LEVEL.pwr.v``
     - the netlist with supply connections, for LVS at the level above: every instance, filler,
       tap and decap cells included, joined to ``VDD`` and ``VSS``
     - ``flow/lib/handoff_physical.tcl`` (``write_verilog -include_pwr_gnd``) and
       ``flow/lib/handoff_pwr.py``
   * - ``LEVEL.spef``
     - the extracted parasitics, one file: the flow extracts one RC corner (below)
     - ORFS's final stage (``6_final.spef``, OpenRCX)
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - the constraints of each mode, in sign-off's state of the routed block (below)
     - ``flow/lib/handoff_sdc.tcl`` and ``flow/lib/handoff_sdc.py``
   * - ``msm_tile_slow.lib``, ``msm_tile_typ.lib``, ``msm_tile_fast.lib``
     - the tile's Liberty timing views of mode func at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C), those that the top was built with
     - ``flow/lib/abstract.tcl``, one corner a session
   * - ``msm_tile_CORNER_early.lib``, ``msm_tile_CORNER_late.lib`` (CORNER slow, typ, fast)
     - the tile's Liberty timing views of mode func as an early and a late view per corner, with
       the SDC's derates, written from the plain view beside them (below)
     - as the top's pair, in the same session as the tile's plain view
   * - ``surat_msm_CORNER_early.lib``, ``surat_msm_CORNER_late.lib`` (CORNER slow, typ, fast)
     - the top's Liberty timing views of mode func, an early and a late view per corner, with
       the SDC's derates (below)
     - ``flow/lib/abstract.tcl`` with ``flow/lib/handoff_view_figures.tcl`` in the same session, one
       corner a session, and ``flow/lib/handoff_views.py``

GDS
---

The top's ``6_final.gds`` already holds ``msm_tile``: ORFS merges the tile's own final GDS
(``ADDITIONAL_GDS`` in ``flow/surat_msm/config.mk``). ``handoff_gds.py`` compares the cell in the
top's stream with the tile's own GDS (its shapes by layer, its child cells and their instance
counts) and copies the stream as it is when they are equal; when the cell is missing or empty it
merges the tile's GDS in with KLayout, and when it differs it stops. The kit's register files
(``fakeregfile_64x64``, 16 instances) and queue RAM (``fakeram_256x128``) have no layout: their
cells are empty in the stream (ORFS's ``GDS_ALLOW_EMPTY``), and the chip has to supply their
layouts.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` covers each layer that holds a shape with one
obstruction over the whole block. For the tile that is the abstract that the top was built with:
signal pins on M5, ``VDD`` and ``VSS`` pins on M6, M1 to M6 (and the threshold-voltage layers)
obstructed.

At the top it would cover M8 and M9 too, where the only shapes are the supply mesh, and it would
give no supply pins (the top's database has no supply terminals). What the chip needs is the
mesh as the place to join the supply, and the keep-out (the supply and aging monitor area:
20 x 20 um at 240.128, 101.24 to 260.128, 121.24 um, from the plan in ``flow/lib/topplan.tcl``,
made by ``flow/surat_msm/floorplan.tcl``) as a place where the block has nothing on M1 to M7. So:

* ``handoff_physical.tcl`` gives the supply nets terminals ``VDD`` and ``VSS`` with one pin for
  each stripe of the mesh on M8 and M9 (VDD 58 on M8 and 76 on M9, VSS 55 and 77) before it
  writes the abstract; four stripes of each net on each layer cross the keep-out;
* ``handoff_lef.py`` leaves out the obstructions on M8 and M9, and adds the keep-out as an
  obstruction of its own on M1 to M7, beside the whole-layer obstruction that covers it too;
* it refuses to when the database contradicts that: a signal wire on M8 or M9 (the top routes
  signals on M1 to M7: the layers of every signal wire are read from the database), a block
  master with shapes there (the tile reaches M6, the memories M4), an obstruction of the
  database on those layers, or a keep-out layer that the abstract does not obstruct.

The top's abstract: 459 signal pins (on M4, M5 and M7), ``VDD`` and ``VSS`` on M8 and M9; M1 to
M7 obstructed over the block, the keep-out on each of them; M8 and M9 unobstructed.

Netlists
--------

``LEVEL.v`` is ORFS's final netlist, physical-only cells left out; the tile's is hierarchical (its
wrapped adders, ``ALU_*_HAN_CARLSON``, stay modules). ``write_verilog -include_pwr_gnd`` joins the
leaf cells of such a submodule to ``VDD`` and ``VSS`` wires of the submodule's own, which LVS would
take as separate nets; ``handoff_pwr.py`` gives each of the tile's 18 submodules the ports ``VDD``
and ``VSS`` and joins them at each instance, so that one supply runs from the level's ports to
every cell. The top's netlist is flat apart from the tiles and memories, which get their supply
pins joined like any cell.

SPEF and RC corners
-------------------

The flow extracts once: ORFS's final report runs OpenRCX with the kit's ``rcx_patterns.rules``
(``define_process_corner -ext_model_index 0``), which holds one model (``DensityModel 0``); the
timing corners SS, TT and FF all use it. The hand-off therefore has one SPEF per level. The check
counts the models of the rules file and fails if there is more than one.

SDC
---

The project's SDCs (``constraints/LEVEL.MODE.sdc``) serve the flow and sign-off. The hand-off SDC
is the same constraint set in sign-off's state on the routed block, as plain SDC:

* the flow-only branches resolved as sign-off resolves them: ``MSM_SCAN_FREE`` unset (scan_en
  held at 0 in func, its flow-only budget and multicycle paths removed), ``MSM_VIEW`` unset (a
  driving cell on every input, the clock too);
* the port budgets, which the SDC counts from the mean clock arrival at the registers through a
  procedure of the sign-off machine (``at_mean_arrival``), written as
  ``-clock CLOCK -reference_pin [get_pins {PIN}]``, with the register that the procedure chooses on
  the routed database with SS, TT and FF loaded (the one nearest the mean at every corner); the
  procedure's ``source`` line is removed;
* the clocks propagated (``set_propagated_clock [all_clocks]``), as the tree is built.

The header of each file says what was removed and why, names the reference registers with their
clock arrival and the mean at each corner, and how to use the budgets with the Liberty view in
place of the netlist, where those registers do not exist: count each budget from the clock's edge
at the port plus the listed arrival. At the top the reference register of ``clk`` is
``u_bank7.a2_data[6]$_DFF_P_/CLK`` (arrival 458.6 ps at SS against a mean of 458.7 ps, 359.5 at TT,
303.7 at FF), that of ``apb_pclk`` ``u_regs.u_apb.count_q[5]$_SDFFCE_PN0P_/CLK`` (109.6, 87.1 and
75.2 ps).

``handoff_sdc.tcl`` sources the project's SDC in an OpenROAD session on the final database with
its parasitics in all three corners, ``MSM_SCAN_FREE`` and ``MSM_VIEW`` unset and the tree
built, and writes the resulting constraint state with ``write_sdc``; ``handoff_sdc.py`` writes the
hand-off SDC from the project's SDC and the chosen registers; a second session sources the
hand-off SDC and writes the state again. The check requires the two states to be equal (643
commands at the tile, 1411 at the top, in both modes). ``handoff_sdc.py`` stops on any construct
of the source it does not know (another condition, an environment variable, a procedure call left).

Liberty views
-------------

``flow/lib/abstract.tcl`` writes each view in an OpenROAD session with its corner alone, from the
final database and its extracted parasitics, through ORFS's ``run`` target, as the flow writes the
tile's views (``make msm_tile-abstract``). The tile's views are written from its project SDC of
mode func with ``MSM_VIEW`` set (no driving cell on the clock) and equal those that the top was
built with (checked). The top's are written from its hand-off SDC of mode func with the clocks'
driving cell removed (``handoff_sdc.py --view``, ``surat_msm.func.view.sdc`` in the work folder),
and read the tile's hand-off early and late views of the same corner (section The tile's early and
late views) and the memories' typical views. There are no views of mode scan_shift.

Clock tree paths of ``clk`` (rise): tile 186.3 to 248.0 ps at SS, 140.4 to 178.0 at TT, 114.3 to
139.0 at FF; top 181.6 to 519.8 ps at SS, 149.6 to 409.5 at TT, 133.0 to 358.6 at FF. The top's
earliest figure is a tile's clock pin, its latest a register.

Two properties of OpenSTA's ``write_timing_model`` matter to whoever times with its views: it
sets the SDC's derates aside while it writes the model, so that the 5% of on-chip variation, and
the 10% on the memories' typical-only views, are not in the arcs; and it writes one clock-to-output
delay, the latest, which then also stands for the earliest. Both make its views kinder than the
routed design. The tile's plain views keep them (the top was built and signed off with them);
the top's views, and the tile's early and late views beside its plain ones, are written again
without them.

The top's early and late views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top hands off two Liberty files per corner, for the chip to read as a pair:

.. code-block:: tcl

   read_liberty -min surat_msm_slow_early.lib
   read_liberty -max surat_msm_slow_late.lib
   # the views carry the block's on-chip variation: no cell delay derates on the block
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells {surat_msm_early/surat_msm surat_msm_late/surat_msm}]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells {surat_msm_early/surat_msm surat_msm_late/surat_msm}]

(with ``-corner`` where the chip's session has several). OpenSTA then times hold checks, and the
earliest arrival at the block's outputs, with the early view (library ``surat_msm_early``), and
setup checks and the latest arrival with the late view (``surat_msm_late``); a small case with
distinct values in the two files shows it (``tests/cases/handoff_views/minmax``,
``make test-handoff-views``). Read without ``-min`` and ``-max``, one of the two files serves both
and the pair is lost.

What the views carry, in ps, at the corner of the file:

* setup (``setup_rising``) and hold (``hold_rising``) requirements of each input against the
  clock that captures its paths, the same in both files: setup = latest data delay from the pin
  less the earliest clock latency at the capturing register, plus its setup time; hold = latest
  clock latency less the earliest data delay, plus the hold time; both with the SDC's derates
  (5% on cells and wires, 10% on the memories), the largest over the pin's paths. Where the SDC
  times the path as a path delay that ignores the clock latency (the resets ``rst_n`` and
  ``apb_presetn``: ``set_max_delay -ignore_clock_latency``), the latency is left out, as the
  chip's session does with the same exception. Each requirement is a table over the input pin's
  own transition and the clock pin's (template ``msm_check_slew2``, ``variable_1 :
  constrained_pin_transition``, ``variable_2 : related_pin_transition``, points 10, 20, 40, 80,
  160 and 320 ps on both axes): measured at each point of the input's transition with the clock
  ports at 20 ps, and at each point of the clock's transition with the data inputs at 20 ps; a
  value is the first figure moved by the second's change from 20 ps. A hold table then carries,
  at each clock transition, its largest measured requirement over the input's transitions, so
  that a slower data edge takes no credit for hold, and no less than the hold measured through
  the hand-off SDC's driving cell (``BUFx2``) plus that cell's delay into the pin's capacitance
  as a lumped load (below). OpenSTA interpolates linearly between the points and extrapolates
  beyond them (``tests/cases/handoff_views/slew_table``);
* clock-to-output (``rising_edge``) of each output: in the early view the earliest arrival from
  the clock edge at the clock port, in the late view the latest, both with the derates, as a table
  over the clock pin's transition (the points above) and the load at the pin (template
  ``msm_clock_load``, ``variable_1 : input_net_transition``, ``variable_2 :
  total_output_net_capacitance``): measured with external loads of 0, 5, 10, 20, 40 and 80 fF on
  the port (the table's points are the pin's capacitance plus those loads), and the change with
  the clock's transition measured without port loads;
* the output transitions (template ``msm_load``), measured at the port at the same loads;
* the input pins' capacitance: in the late view ``write_timing_model``'s, the net's largest (pins
  and wire); in the early view the net's smallest, with which the level above's early analysis
  loads the pin (with the largest, a tile's clock pin in the top took 2.99 fF in the early
  analysis against flat timing's 2.13 fF, and the tile's early clock came 2.35 ps late at SS);
* for the tile's pair only, a margin of 4 ps (``HANDOFF_VIEW_MARGIN_msm_tile``,
  ``handoff_views.py --margin``): every setup and hold requirement and the latest
  clock-to-output 4 ps larger, the earliest 4 ps smaller, for what its tables do not model at the
  top's nets (section The tile's early and late views);
* the clock tree paths of ``clk`` and ``apb_pclk``, as ``write_timing_model`` wrote them
  (without derates).

How they are made: in each corner's session of ``flow/lib/abstract.tcl``, after
``write_timing_model``, ``flow/lib/handoff_view_figures.tcl`` measures every arc twice: with the SDC's
derates, and without them, the way ``write_timing_model`` measures (output delays and port loads
set aside, the data launched at one input pin at a time by a clock that no exception names,
margin = data delay, less the capturing clock's latency, plus the check's own time); and the
outputs' arrivals once more with the SDC's loads and derates. With the derates it then measures
the inputs' setup and hold again at each other transition of the tables (``view_check_slews_ps`` of
``flow/lib/abstract.tcl``), set on every data input while the clock ports keep 20 ps (rows
``input_slew`` of the figures file); the setup, hold and the outputs' arrivals at each other
transition of the clock ports (``view_clock_slews_ps``, rows ``input_clock`` and
``output_clock``); the outputs' arrivals and transitions at each external load
(``view_output_loads_ff``, rows ``output_load`` and ``output_slew``), the parasitics read again
at each load, since OpenSTA keeps a net's reduced parasitics when a port's load changes (in the
test case ``rc_block`` the arrival behind a 1.5 kOhm wire stayed at its 5 fF value for loads of 0
to 10 fF); and last the inputs' margins with the SDC's driving cells on the data inputs (rows
``input_driven``), and each driving cell's delay into the input's net made one lumped
capacitance, the view's pin capacitance (rows ``drive``), which is what the level above counts
before the view's requirement. The session records the SDC's ``set_driving_cell`` calls, which
the view leaves out, and its ``set_timing_derate`` calls, which it sets again after the figures
without derates. ``flow/lib/handoff_views.py`` then
writes the two files from ``write_timing_model``'s view: it requires every figure without derates
to equal the view's value within 0.01 ps (on the release 1.0 build the largest difference was
0.0002 ps), a figure for every arc and an arc for every figure, derated margins no smaller than
plain ones, no earliest clock-to-output after the latest, a figure at every point of every table,
the arrival measured at the SDC's load among the loads equal to the one measured with the SDC's
loads (within 0.05 ps), and, in ``make handoff`` (``--require``), the figures at the loads, at the
clock transitions and through the driving cells. A small block of ASAP7 cells timed flat and
with its pair at the level above (``tests/cases/handoff_views/block``), whose data inputs that
level drives with a 120 ps edge, gives the same setup slacks at every port (within 0.01 ps) and
hold slacks no kinder; with scalar checks measured at 20 ps the pair was 19.9 ps kinder for setup
at the data input, and ``write_timing_model``'s view alone up to 72.5 ps kinder (at the input
timed as a path delay). A block with routed nets (``tests/cases/handoff_views/rc_block``: an input
on a 3 kOhm, 45 fF net into three registers, an output behind a 1.5 kOhm wire, timed at a level
above that drives the input with ``BUFx2`` and loads the output with 20 fF behind 1 kOhm) gives
flat timing's hold at the input within 0.2 ps, setup 23.7 ps (input) and 2.4 ps (output) more
pessimistic, and the output's hold 2.6 ps kinder (the level above loads the pin with the 20 fF
lumped, which its 1 kOhm net shields in part); the pair written as before from the same figures
was 17.1 ps kinder for hold at the input and 45.1 ps kinder for setup at the output.

On the release 1.0 build (``make handoff`` at commit 85aabd7, 475 s; each top view session took
26 to 27 s longer for the figures; every check passed) the views move the top's values, against
``write_timing_model``'s, at SS: setup +8.5 to +42.6 ps, and at the resets +85.7 to +89.2 ps
against ``apb_pclk`` and +425.3 ps for ``rst_n`` against ``clk`` (the latency left out); hold
+8.8 to +34.9 ps; the latest clock-to-output -3.3 to +41.2 ps, the earliest -32.7 to -328.5 ps
(the earliest arrival at ``res_data`` lies up to 360.6 ps before the latest). At FF: setup +5.9 to
+27.1 ps (resets +62.8 to +286.0), hold +5.7 to +22.4 ps, the latest clock-to-output +0.1 to
+27.4 ps, the earliest -19.7 to -230.6 ps; TT lies between. Against flat timing, see the section
below.

Reading a view of the pair alone loses what the other carries: the late view alone gives hold at
the outputs the latest clock-to-output (kinder by up to 360.6 ps at SS), the early view alone
gives setup the earliest. The resets' setup arcs hold without the clock latency: a chip that
times ``rst_n`` or ``apb_presetn`` against the clock, without the hand-off SDC's
``set_max_delay -ignore_clock_latency`` on them, finds them pessimistic by that latency (about
425 ps at SS for ``rst_n``).

The tile's early and late views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside its three plain views, which stay as the top's flow and sign-off read them (checked equal
to the flow's, byte for byte), the tile hands off ``msm_tile_CORNER_early.lib`` (library
``msm_tile_early``) and ``msm_tile_CORNER_late.lib`` (``msm_tile_late``), made as the top's pair
above: in the session of the tile's plain view of the corner, after ``write_timing_model``,
``flow/lib/handoff_view_figures.tcl`` measures every arc with the tile's SDC derates (5% on cells
and wires) and without, and the inputs' setup and hold at the tables' transitions, and
``flow/lib/handoff_views.py`` writes the pair from the plain view, with every table the top's
pair has (above). The tile's pair alone carries a margin of 4 ps on every requirement and
clock-to-output, the less kind way (``HANDOFF_VIEW_MARGIN_msm_tile``): the top's flow is to read
this pair, which should therefore be nowhere kinder than flat timing, and two things remain that
its tables do not model at the top's nets: the clock-to-output and output transition are measured
with the load lumped at the tile's pin, where the top's wires shield part of it (before the
margin the earliest clock-to-output was up to 2.8 ps late at SS, estimated from ``make
flat-views`` at 26dbab0 less the 2.35 ps of the early clock), and the late view's transition at
``u_tile5/scan_out[1]``, degraded along the top's 22 fF net, reaches its load 28.6 ps faster than in
flat timing at FF (119.3 against 147.8 ps), which shortens the buffer's delay behind it by 2.9 ps
of the 3.3 ps by which that pin was kinder (Flat timing across the hierarchy, section Views
against flat timing). A level above reads them with ``read_liberty -min`` (the early view) and
``-max`` (the late view).

Unlike the top's pair, the tile's is written for a level above that derates the tile's cell as
any other (``handoff_views.py write --above-derates 0.95 1.05``, the hand-off from commit f5401a5; the top's
SDC puts 5% early and late on every cell): its clock-to-output figures are the derated ones
divided by those derates, so that the top's derates restore them, while its setup and hold
requirements keep the tile's derates (cell delay derates do not act on timing checks). The
tile's flow writes the same pair beside its plain views (``make msm_tile-abstract``), and the
top's flow and sign-off read it from the clock tree on (Surat-MSM implementation notes, section
Flow). The top's view sessions in ``make handoff`` read it so: for the corner of the session, the
Liberty list of the top's configuration (``SLOW_LIB_FILES``, ``TYP_LIB_FILES`` or
``FAST_LIB_FILES``, taken from ORFS) without the tile's pair, which it names, then the pair with
``read_liberty -corner CORNER -min`` and ``-max`` (``MSM_VIEW_BLOCK_PAIRS`` of
``flow/lib/abstract.tcl``), with the SDC's derates on the tile's cells. The session stops when the
list names either view other than once or when a view is missing. Until commit f5401a5 the pair
carried the tile's derates and the session set the tile's cells to no cell delay derate. The
figures of this document, and those of ``make flat-views`` at c3a3f14 (run record 028), were
measured with that convention. With the present one, ``make handoff`` at 881f199 on the build of
run record 031 passed every check in 1291 s on 7 cores, and ``make flat-views`` found no defect:
the top's pair within 0.9 ps of flat timing, the tile's pair kinder at no pin (run record 032).

In ``make handoff`` with the content of commit 314d61a on the release 1.0 build (run before the
commit, so that its manifest names the parent, ca1bda2; every check passed; 489 s, 482 s of it
up to the checks; the figures took 16 to 18 s of each tile view session) the tile's pair moves
the plain view's values at SS: setup +1.6 to +45.1 ps, hold +1.5 to +18.2 ps, the latest clock-to-output +2.1 to
+7.6 ps, the earliest -42.2 to -57.8 ps; at FF setup +0.9 to +29.9, hold +0.9 to +10.8, the latest
clock-to-output +2.9 to +5.1, the earliest -24.0 to -29.5 ps; TT lies between. The top's pair,
read against the run of commit 85aabd7 on the same build, changed at its scan ports only, whose
paths run through the tiles: at SS ``scan_in`` setup +15.3 to +16.7 ps and hold +15.7 to +17.2 ps,
``scan_out`` clock-to-output -10.0 to -14.3 ps (late view) and -24.0 to -30.1 ps (early view); at
FF +9.4 to +10.1, +9.7 to +10.4, -5.3 to -6.4 and -13.2 to -15.0 ps. The latest clock-to-output
falls because the top's SDC no longer derates the tile's arcs by 5% as a whole: the late view
carries the tile's own derates, and sets its tables at the SDC's load rather than at
``write_timing_model``'s lumped load.

With the setup and hold tables (``make handoff`` with the content of commit 5a25c07, before that
commit was made, on the clean build of commit c49160a; 910 s, every check passed; the figures took 56 to 59 s
of each tile view session and 115 to 119 s of each top view session, against 16 to 18 s and 26
to 27 s before) the values at 20 ps are those above. Over the tables' range the tile's setup
requirements rise with a slower input edge and its hold requirements fall: at SS at
``op_valid`` (rising data edge) the hold table runs from 129.7 ps at 10 ps to 98.5 ps at 320 ps
and the setup table from 71.7 ps to 106.3 ps.

Checks
======

``flow/lib/handoff_check.py`` (``make handoff``'s last step) checks each level's files:

* every view there and not empty;
* netlist: the level's module, ending in ``endmodule``, the scan ports, every flop of
  ``scan_chains.txt`` a scan flop of the netlist, every chain starting at a ``scan_in`` port (the
  top's list: its own 3 chains, 2,961 flops; the tiles' 16 chains pass to top ports one to one and
  are in the tile's list: 2 chains, 2,587 flops);
* netlist with supply connections: ``VDD`` and ``VSS`` ports on every module, every instance
  joined to both, as many leaf instances through the hierarchy as the database holds (66,149 at
  the tile, 199,542 at the top), the same signal ports as the netlist;
* SPEF: the level's design, ending with a net's ``*END``; one RC corner in the extraction rules;
* SDC: its generator named; the constraint state equal to the project's (above);
* Liberty: read into a fresh OpenROAD session (``flow/lib/handoff_read.tcl``, one session a
  file), with setup, hold, clock-to-output and clock tree arcs, its ports those of the netlist;
  the corner's conditions listed; for the top's and the tile's early and late views, each of the
  six files of a level so, its header naming ``flow/lib/handoff_views.py``, and each corner's two
  files a pair (the same setup and hold values and pins, libraries of distinct names, no earliest
  clock-to-output after the latest) that reads into one fresh session with ``read_liberty -min``
  and ``-max``; for the tile, whose plain views stay beside the pair, each corner's pair written
  from the plain view of the corner (every line equal but the library name, the tables'
  templates, the tables of the setup, hold and clock-to-output arcs and the pin capacitances; no
  setup or hold value at 20 ps of both transitions below the plain one; the late view's pin
  capacitances the plain view's, the early view's no larger);
* LEF: read into a fresh OpenROAD session after the kit's technology LEF; its size the die's, its
  signal pins the netlist's ports, supply pins ``VDD`` and ``VSS``; read back by
  ``handoff_lef.py``: at the top the keep-out obstructed on each of M1 to M7, no obstruction on M8
  and M9, ``VDD`` and ``VSS`` stripes on both crossing the keep-out, no signal pin on M8 or M9 or
  in the keep-out;
* GDS: the tile in the top's stream as in its own GDS;
* the tile's LEF and Liberty views equal to the flow's, which the top was built with.

A reader warning in a fresh session fails the check, and so does a session that fails or takes
more than 10 minutes. Before the checks, ``handoff_check.py`` runs them on planted bad inputs (an
obstruction on M8, a keep-out not obstructed, no supply pin on M8, an unknown LEF statement, a
signal wire on a free layer, an SDC with an unknown condition or an environment variable left,
differing constraint states, a chain flop missing or not a scan flop, a submodule without supply
ports, a truncated Liberty file, a Liberty file without the level's cell, a truncated LEF, and the
planted view pairs of ``tests/cases/handoff_views/planted``: a late view named as the early one,
setup values that differ between the two, a late clock-to-output before the early one, an early
view read as its own late view; and, against a pair written from the planted plain view, a plain
view whose clock tree path differs and one whose setup time lies above the pair's) and stops if
any of them passes; a good planted pair, and the pair against its own plain view, must pass.
``make test-handoff-views`` (``tests/test_handoff_views.py``, part of ``make ci``) runs the pair
checks and ``handoff_views.py`` on the planted inputs (a figure missing, one too many, one without
derates that differs from the view, a truncated file, an earliest clock-to-output after the
latest, a negative margin, a signal input without a capacitance figure), each of which must
fail; and the block with routed nets (``tests/cases/handoff_views/rc_block``) timed flat and with
its pair, with the pair written as before from the same figures seen to fail, the figures
without the loads, clock transitions or driving cells refused, and an early view with an input
capacitance above the plain view's refused by the check against the plain view.

Views against flat timing
=========================

``make flat-views`` (``flow/lib/flat_views.mk``) compares the hand-off's Liberty views at SS and
FF with flat timing of the hand-off's netlists and parasitics (both levels, loaded as
``flow/lib/flat_timing.tcl`` loads them), all under one SDC: the top's hand-off SDC of mode func
with the reference pins left out. Its ``top_view`` session reads the top's views as the chip's
owner reads them (the early view with ``-min``, the late view with ``-max``, the block's cell
without cell delay derates), and its ``tile_pair`` session reads the tile's early and late views
so in the top; the comparison fails when either did not. The method and the tables
are in Flat timing across the hierarchy, section Views against flat timing.

Two runs on the hand-off of release 1.0 give the top's view before and after its sessions read
the tile's early and late views: commit 85aabd7 (2026-12-23 16:19 UTC; the tile read as its plain
view) and commit 4744ce5 (16:43 UTC, the excerpt in ``runs/flat/views.txt``); the run of commit
cda9bec (14:53 UTC) had ``write_timing_model``'s one view per corner for the top. The largest
amounts by which the top's view is kinder than flat timing (ps; negative: the view is the more
pessimistic):

======  ======  ==========================  ==========================  ==========================
corner  check   cda9bec                     85aabd7                     4744ce5
======  ======  ==========================  ==========================  ==========================
SS      setup   87.2 at ``rst_n``           44.8 at ``scan_in[9]``      28.0 at ``scan_in[9]``
SS      hold    260.8 at ``res_data[4]``    33.7 at ``scan_out[8]``     10.2 at ``grid_dr_ready``
FF      setup   60.5 at ``rst_n``           29.2 at ``scan_in[9]``      19.2 at ``scan_in[9]``
FF      hold    187.6 at ``res_data[4]``    20.3 at ``scan_out[0]``     5.8 at ``grid_dr_ready``
======  ======  ==========================  ==========================  ==========================

Only the scan ports changed between the last two runs (at SS ``scan_*`` inputs 44.8 to 28.0 ps
for setup and 18.9 to 5.3 ps for hold, ``scan_*`` outputs 33.7 to 4.5 ps for hold and 3.3 to
4.7 ps for setup). The rest of the top's ports are as before, within 10.2 ps of flat timing. The
same runs judge the tile's views in the top (Flat timing across the hierarchy, section Views
against flat timing): the plain view, kinder by up to 52.7 ps for setup and 39.1 ps for hold at
SS in both runs, and, in the run of 4744ce5, the early and late views, kinder by up to 36.4 ps
for setup (at ``op_*`` inputs) and 3.7 ps for hold. By the 5 ps rule the top's view is still a
defect at 37 ports for setup and 45 for hold at SS (9 and 5 at FF), and the tile's pair at 900
tile pins for setup at SS (764 at FF) and at none for hold.

On the build of 2026-12-24 (``make final`` of commit a3fd6be), with both pairs' hold measured
through the driving cell, their clock-to-output and output transitions measured at six loads,
their tables over the clock pin's transition, the early views' input capacitances the smallest
and the tile pair's 4 ps margin, ``make handoff`` at 4de7b0b (1608 s on cores 8 to 14, every
check passed) and ``make flat-views`` at c3a3f14 find no defect: the top's pair is within 0.8 ps
of flat timing at SS and 0.9 ps at FF at every port, the tile's pair nowhere kinder than flat
timing (its largest -0.7 ps, setup at ``u_tile5/scan_out[1]``, FF); the tile's plain view,
reported and not judged, is kinder by up to 52.7 ps as before (Flat timing across the hierarchy,
section Through the driving cell, at several loads and clock transitions).

Limits
======

* Mode func only for the Liberty views; the SDC of mode scan_shift is handed off.
* One RC corner (the kit's rules hold one model).
* The memories have typical views only and no layout in the kit; the chip brings both.
* The tile's plain views do not carry on-chip variation or the earliest clock-to-output (above);
  its early and late views, and the top's, which are measured with them, do.
* Both pairs' tables are measured with each input's and the clock's transition, and each output's
  load, set at the block's own pins; a level above loads an input pin, and is loaded by an output
  pin, as a lumped capacitance. Hold at the inputs is measured through the hand-off SDC's driving
  cell and is exact for that cell; another driver at the chip is not modelled. The outputs'
  tables take the load lumped at the pin, so a resistive net of the level above gets earliest
  arrivals that are a few ps late and transitions that are fast at its far end (above); the tile's
  pair carries a 4 ps margin for it, the top's pair none.
* Output transitions are measured without derates (the timer does not derate transitions); the
  clock tree paths are ``write_timing_model``'s, without derates.
