=========================================
Physical checks of the routed layouts
=========================================

The project's own checks of the final layouts of both levels: the top's keep-out, the channels
between the top's tiles, the tile's utilisation and the share of SLVT cells at each level. They
read the flow's final DEF and GDS and judge them against the Surat-MSM requirements, sections 3
and 4, and the Surat-MSM architecture plan, section 6. They are Python scripts in
``flow/lib/checks/``; KLayout's Python module reads the layouts.

.. contents::
   :local:

Running
=======

.. code-block:: text

   make checks          # all checks on build/flow/*/results/asap7/*/base/6_final.{def,gds}
   make checks-test     # the checks' own tests (tests/test_checks.py)

``make checks`` (``flow/lib/checks.mk``) runs ``flow/lib/checks/run_checks.py`` with the Python
that has KLayout's module (``$PYTHON_EXE``, ``/opt/eda/bin/python``). It writes
``runs/checks/summary.txt`` (each item with PASS or FAIL, its figure and its limit, the files
read with their dates, the commit of the checkout) and one report per check
(``keepout.txt``, ``channels.txt``, ``utilisation.txt``, ``slvt.txt``). The reports are generated
files and say so in their first lines. The exit status is 1 if any item fails or a check can't
run, else 0. The checks run on one thread and take about 10 s on the full-size layouts (the
top's GDS is about 95 MB, its DEF about 53 MB).

Each check also runs alone on given files, for example::

   python flow/lib/checks/keepout.py --def D.def --gds D.gds --lyt klayout.lyt \
       --topplan flow/lib/topplan.tcl --kit $FLOW_HOME/platforms/asap7
   python flow/lib/checks/channels.py --def D.def --lyt klayout.lyt
   python flow/lib/checks/utilisation.py --def D.def --lyt klayout.lyt
   python flow/lib/checks/slvt.py --def D.def --lyt klayout.lyt --level msm_tile

A check that can't run fails: a missing file, a DEF without ``END DESIGN``, a GDS that KLayout
can't read, a master that no LEF file defines, a layer map without M1 to M9, a warning of
KLayout's DEF reader (an unresolved via or macro would leave shapes out). The flow rewrites its
results while a stage runs: if an input changes while a check reads it, if a DEF is incomplete,
a layout can't be read, or the GDS is older than the DEF, the check is run again after a wait
(``CHECKS_WAIT``, 120 s, up to ``CHECKS_RETRIES``, 3, times) and fails if that goes on.

Inputs
======

* The final DEF and GDS of each level: ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.def``
  and ``6_final.gds``.
* The LEF files that the flow read for the level: the ``lef-files`` entries of the KLayout
  technology file that the flow writes for its DEF-to-GDS step
  (``build/flow/LEVEL/objects/asap7/LEVEL/base/klayout.lyt``): the kit's technology LEF, the
  LVT and SLVT standard-cell LEFs, and at the top the register file, the queue RAM and the tile's
  abstract. The checks take the class (``CORE``, ``CORE SPACER``, ``CORE WELLTAP``, ``BLOCK``)
  and size of each macro and the size of the site from them.
* The kit's GDS layer tables: the LEF/DEF layer map of ``platforms/asap7/KLayout/asap7.lyt``
  (``M1 : 19/0``, ``M1.PIN : 19/251``, ``V7 : 75/0``, ``M8 : 80/0``, ...) and the layer names of
  ``platforms/asap7/KLayout/asap7.lyp`` (the cells' own layers: well, fin, gate, active,
  selects, LIG, LISD, VT layers, boundary).
* The settings of the top's plan, ``flow/lib/topplan.tcl``, for the keep-out.

Keep-out (top)
==============

The top holds a 20 x 20 um keep-out, centred at 60% of the width and 40% of the height, with no
cells and no shapes on M1 to M7 (supply straps and vias below M8 included), and the M8 and M9
straps of the mesh running across it unbroken (Surat-MSM requirements, section 4; Surat-MSM
architecture plan, section 6).

Source of the rectangle
-----------------------

The rectangle has one source: the settings ``keepout_size``, ``keepout_fx`` and ``keepout_fy`` of
``flow/lib/topplan.tcl``, which the check reads by sourcing that file in ``tclsh``, applied to
the die area of the final DEF as ``msm::topplan::plan`` applies them (centre at ``fx W, fy H``,
side ``keepout_size``, rounded to database units as ``msm::dbu`` rounds). The floorplan
(``surat_msm::keepout`` in ``flow/surat_msm/floorplan.tcl``) writes the same rectangle into the
database as a placement blockage, cuts the rows there and adds routing obstructions on M1 to M7.
ORFS deletes the routing obstructions before it writes the final DEF (its final report step), so
the final DEF holds the placement blockage only; item ``source`` requires that it equals the
plan's rectangle (to one database unit). The obstructions in the final database (``.odb``) are
not read.

Items
-----

``keepout.source``
   The DEF's placement blockage is the plan's keep-out.
``keepout.def.cells``
   No component of the DEF (standard cell, tap, fill, tile, register file, queue RAM) overlaps
   the keep-out; outlines from the placement and the LEF size and orientation.
``keepout.def.shapes``
   The DEF as KLayout's LEF/DEF reader draws it with the kit's technology and the flow's LEF
   files, each cell drawn from its LEF abstract (pins and obstructions): no shape inside the
   keep-out on any layer but M8, V8, M9 and V9 (routing, special routing, vias, pins, cell
   abstracts).
``keepout.gds.shapes``
   The same on the final GDS, which also holds the cells' own layers.
``keepout.def.M8``, ``keepout.def.M9``, ``keepout.gds.M8``, ``keepout.gds.M9``
   The layer's shapes inside the keep-out, merged, are straps that touch two opposite edges of
   it; there is at least one, and no piece of the layer stops inside it.

A shape is inside if its intersection with the keep-out has an area; a shape that only touches
the keep-out's edge is not. A label on a forbidden layer counts if its point lies inside.

Shapes that mark areas and are no part of the layout are not judged: the die outline
(``DIEAREA``, 235/0) of the design's own cell, the DEF's placement blockage as KLayout's DEF
reader writes it (``PLACEMENT_BLK``), and routing blockages of the DEF (``.BLK``). In the GDS the
placement blockage stands on a layer that the kit does not name; a shape of the top's own cell on
such a layer is taken as that marker only if it is exactly a placement blockage of the DEF. Any
other shape inside the keep-out on a layer that the kit does not name fails the check, and so
does a die-area shape of a cell below the top (that cell's outline).

The register files and the queue RAM are the kit's ``fakeregfile_64x64`` and ``fakeram_256x128``,
which have no GDS: they are empty cells in the final GDS. Their outlines are judged in the DEF
(``keepout.def.cells``) and their LEF abstracts in ``keepout.def.shapes``.

Channels (top)
==============

The tiles stand in two rows of four columns with plain vertical channels of at most 12 um
between the columns (Surat-MSM requirements, section 3; Surat-MSM architecture plan, section 6).
The tiles are the components whose master is the tile's macro ``msm_tile``. For each tile, its
east neighbour is the nearest tile further east whose outline shares a stretch of y with it;
the gap between them is a channel, and each channel is listed with its width and place.

``channels.width``
   Every channel is at most 12 um wide (and the tiles do not overlap).
``channels.plain``
   No other macro (register file, queue RAM) overlaps a channel.

The plan defines no channel between a tile and a macro: the bank pairs stand in the spine, a set
gap from their tile's pin edge, and the queue RAM stands in the west column. The gap between the
two rows is the spine; it is listed for information and has no limit.

Tile utilisation
================

At most 60% (Surat-MSM requirements, section 3), from the tile's final DEF:

.. code-block:: text

   utilisation = (area of standard cells + area of taps) / core area

* Components are sorted by the class of their LEF macro. ``CORE SPACER`` is fill: the kit's
  ``FILLER`` and ``DECAP`` cells, which the flow places as fill after routing. Fill is excluded:
  it fills what the cells leave empty and is no part of the design's area. ``CORE WELLTAP`` cells
  are taps, which are included: they take row space as cells do. Any other ``CORE`` class is a
  standard cell (tie cells included); anything else is a macro and is not counted (the tile has
  none).
* The core is the bounding box of the DEF's rows (OpenROAD's core area); the summed area of the
  rows is printed beside it. The report also gives the figure with the fill counted, for
  comparison only.

SLVT share
==========

At most 32% of the cells at each level (Surat-MSM requirements, section 3), from each level's
final DEF on its own (the top's own cells; the tiles are macros there):

.. code-block:: text

   share = instances of *_ASAP7_75t_SL masters / standard-cell instances

Fill (``CORE SPACER``), taps (``CORE WELLTAP``) and macros (tiles, register files, queue RAM)
are excluded from both counts: they are physical cells or blocks, not logic. If both levels are
within the limit, the whole block (the top's cells and eight tiles) is within it as well.

Tests
=====

``tests/test_checks.py`` (pytest) writes small layouts at run time into pytest's temporary
folder and requires each check to pass on a clean one and to fail on one with a planted fault.
The top is a 150 x 100 um die, so that the plan's keep-out (from ``flow/lib/topplan.tcl``) is
80..100 x 30..50 um, with eight 20 x 20 um tiles in two rows of four and 12 um channels, a
register file beside the keep-out, standard cells, an M8 and an M9 strap across the keep-out; its
GDS is made from the DEF by KLayout's reader with the kit's technology. The block macros come
from ``tests/cases/checks/blocks.lef``, the standard cells from the kit's LEFs. Faults:

* an M3 wire inside the keep-out (``def.shapes`` and ``gds.shapes`` fail), an M3 shape in the GDS
  only (``gds.shapes``), a shape on a layer the kit does not name (``gds.shapes``), a standard
  cell inside it (``def.cells``, ``def.shapes``, ``gds.shapes``), no M9 strap and an M9 strap
  that stops inside it (``def.M9``, ``gds.M9``), no placement blockage (``source``), an
  incomplete DEF (can't run);
* a 14 um channel (``channels.width``), a register file in a channel (``channels.plain``);
* a tile at 71% (``utilisation.tile``), and one at 52.9% that would be 65.4% with its fill
  counted (passes);
* 40% SLVT cells at each level (``slvt``), and 30% and 20% with SLVT taps and fill that would
  raise the share if counted (passes); a master that no LEF defines (can't run);
* the runner on a build folder laid out as the flow lays it out: passes when clean, exits 1 with
  a 14 um channel and with a missing GDS.

What is not checked here
========================

* The routing obstructions of the final database (``6_final.odb``): the shapes themselves are
  judged in the DEF and the GDS.
* The contents of the register files and the queue RAM (no GDS in the kit).
* The top's utilisation (no requirement), and the tile's window of pins under the keep-out.
* Design rules and connectivity (DRC and LVS belong to sign-off).

Targets at placement (CI)
=========================

CI (``make ci``, its last part ``make ci-synth-early``) places the tile in a build folder of its
own, ``build/ci``, and judges it there before any routing: sign-off's early run on the placed
database, and the project's own check of the floorplan and scan targets on the placed tile and on
both levels' flow settings. The final layouts are judged by the checks above (``make checks``)
and by the full sign-off runs, not here.

Running
-------

.. code-block:: text

   make ci-synth-early  # clean synthesis of both levels, the tile placed and its views written,
                        # then the three steps below (build/ci)
   make ci-targets      # the target checks alone, on the placed tile of build/ci
   make test-targets    # their own tests (tests/test_targets.py)

After the tile's placement (``TILE_ABSTRACT_SOURCE=3_place``), ``ci-synth-early`` runs, in order:

1. ``signoff run signoff/msm_tile.toml --early`` on the tile's placed database
   (``build/ci/flow/msm_tile/results/asap7/msm_tile/base/3_place.odb``). An early run judges
   the lock, the SDC against the specification's limits, unconstrained endpoints and clocks,
   exceptions that match nothing or have no reason, and the taps of the placed rows; its best
   verdict is SIGNOFF PARTIAL (``signoff help early``). Its output is kept in
   ``build/ci/signoff-early/msm_tile.txt``. CI fails when the run exits non-zero, and
   ``flow/lib/checks/early_verdict.py`` fails it when the last line of that output is not
   SIGNOFF PARTIAL: SIGNOFF OPEN, FAIL or ERROR, or no verdict at all (a crash or a time-out).
2. ``make ci-targets``: ``flow/lib/checks/placed_def.tcl`` writes ``placed.def`` and
   ``placed.block`` from ``3_place.odb`` in an OpenROAD session (``write_def``; the block's
   routing layer settings, which the DEF does not hold, and the class and size of each master and
   site), then ``flow/lib/checks/targets.py`` judges the items below. It prints each item with
   PASS or FAIL, its figure and its limit, and writes ``build/ci/targets/summary.txt`` (a
   generated file, with the files read and their dates and the commit). The exit status is 1 if
   any item fails, else 0.
3. ``signoff run signoff/surat_msm.toml --early`` on the top's synthesised netlist, with the
   placed tile's LEF and Liberty views given by ``-D`` (without them the tile would be a black
   box whose paths are not judged).

Inputs
------

* The placed tile: ``placed.def`` and ``placed.block`` from ``3_place.odb``, and the scan chain
  table ``scan_chains.txt`` that the flow writes when it stitches the chains after global
  placement. The database holds no scan chain data of its own; the table is its record.
* The top's synthesised netlist (``1_2_yosys.v`` of the CI build): its ports, bit by bit, and its
  instances of the register file, the queue RAM and the tile.
* Both levels' flow settings, run in ``tclsh`` by ``flow/lib/checks/targets_settings.tcl``: the
  flow library's ``msm.tcl`` (which reads ``topplan.tcl``), both levels' ``setup.tcl``, the top's
  floorplan procedures that place the tiles, the bank macros, the queue, the keep-out and the
  pins, and both levels' ``pdn.tcl``. The database commands that these call are replaced by
  recorders, so the check sees what the floorplan and the grid would do: each macro's place and
  orientation, each pin's edge and layer, the keep-out's blockage, row cut and obstructions, each
  grid's straps, connections and pins. The top's plan is computed for the placed tile's size, as
  the top's floorplan computes it from the tile's abstract. A procedure that calls a database
  command without a recorder stops the script, and the items that need it fail.
* ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER`` and ``MIN_CLK_ROUTING_LAYER`` of each level's
  ``config.mk``, and ``[routing]`` of the locked limits (``top_layer``, ``top_supply_layer``).
* The kit's LEF of ``fakeregfile_64x64`` and ``fakeram_256x128``, for the side that holds their
  signal pins (the west side, unrotated).

A missing file, a section or value that can't be parsed (a config value that is a make
reference, an unknown line in ``placed.block``, a DEF without ``END DESIGN`` or with fewer pins
than its ``PINS`` line declares) fails every item that needs it, with "could not run" and the
reason.

Items
-----

The limits are the Surat-MSM requirements (sections 3 and 4), the Surat-MSM architecture plan
(section 1), the Surat-MSM specification (sections 4, 5, 7 and 8), the Surat-MSM interface (top
and tile ports) and the locked limits' ``[routing]``.

``tile.utilisation.setting``
   The tile's floorplan sizes its core for 60% final utilisation (``msm_tile::utilisation``).
``tile.utilisation.placed``
   Cells and taps over the core of the placed tile, as ``utilisation`` above counts them, at
   most 60%. The clock tree and hold repair add area after placement, so the final figure is
   higher (see Results below, and the README's table for the final one).
``tile.pins.edge``
   Every signal pin of the placed tile lies on its north edge, the spine-facing edge of the R0
   tile.
``tile.pins.window``
   No signal pin lies in the window under the keep-out: the keep-out's x range over each tile of
   the lower row that it overlaps, in the coordinates of the tile, in the top's plan for this
   tile (computed here from the plan's columns, not from the flow's own window procedure). The
   figure gives the nearest pin's distance and how many pins lie within the flow's own margin
   (``msm_tile::window_margin``), for information.
``tile.pins.groups``
   The pins fall in two groups, ``msm_tile::west_group`` wholly west of the window and
   ``east_group`` wholly east of it; every signal pin is in one group.
``tile.macros``
   The placed tile holds no macro: the 17 memories are the top's.
``tile.scan.settings``
   The tile's settings stitch two chains on ``clk``.
``tile.scan.placed``
   The chain table lists the chains of the settings, and every scan flop (``SDFH*``) of the
   placed tile exactly once; every listed instance is a scan flop of the DEF.
``tile.scan.length``
   The longest chain has at most ceil(scan flops / 2) flops. The specification gives no length;
   the limit is the balance that the flow's split of each clock's flops gives.
``tile.layers.config``
   The tile's ``config.mk`` routes signals and the clock within M1 to M6 (``top_layer``).
``tile.layers.block``
   The routing layers stored in the placed block (set by the flow from ``config.mk``) lie within
   M1 to M6.
``tile.layers.placed``
   The placed tile's signal pins lie at or below M6, its supply pins on M6, its supply wires
   (special nets) at or below M6 (``top_supply_layer``). Vias of special nets are not read.
``tile.layers.pdn``
   The tile's grid (``pdn.tcl``) has straps and connections at or below M6 and its supply pins on
   M6.
``top.keepout.plan``
   The plan's keep-out (``keepout_size``, ``keepout_fx``, ``keepout_fy`` of
   ``flow/lib/topplan.tcl``) is 20 x 20 um centred at (0.6 W, 0.4 H), and lies inside the die
   and in the spine of the plan for this tile.
``top.keepout.layers``
   The top's floorplan puts a placement blockage and a row cut on the keep-out and obstructs
   exactly M1 to M7 there: nothing on M8 or M9.
``top.keepout.mesh``
   The top's die-wide grid has straps on M8 and M9, which cross the keep-out.
``top.pins.edges``
   Every port of the top's netlist is placed once, on its interface's edge: ``part_*`` and
   ``apb_*`` west, ``res_*`` east, ``grid_*`` north, ``clk``, ``rst_n`` and ``scan_*`` south.
``top.macros.orient``
   The netlist has 16 register files and one queue RAM; the floorplan places each of them, R0 or
   MY.
``top.macros.facing``
   Each memory's pin side, after its orientation, faces its controller: in each bank pair the
   side that faces the other macro of the pair (the bank logic stands between them), the queue's
   the die's centre (the spine).
``top.tiles.orient``
   Eight tiles, the lower row R0 and the upper row MX, and the placed tile's pin edge, turned by
   each tile's orientation, faces the spine.
``top.scan.settings``
   The top's own chains are two on ``clk`` and one on ``apb_pclk``, on ``scan_in[16]`` to
   ``scan_in[18]``; with the tiles' chains brought out one to one, their count equals the width
   of the netlist's ``scan_in``.
``top.layers.config``
   The top's ``config.mk`` routes signals within M1 to M7.
``top.layers.pins``
   The top's pins are placed at or below M7.
``top.layers.pdn``
   The top's grid lies at or below M9; the layers above the signals' top layer (M8, M9) carry
   power only.

What is not judged here
-----------------------

* The top's placement: CI does not place the top, so its macros, pins, keep-out and grid are
  judged as its settings would build them, not in a database. The top's chain lengths are not
  known before its placement and are not judged.
* Routing: the tile is not routed in CI. The layers of the routed wires are sign-off's
  (``routing``, full runs).
* Whether the flow's floorplan would succeed on a database (it may stop on an error that the
  recorders do not raise, such as a pin row longer than its stretch).

Results
-------

``make ci-synth-early FLOW_CPUS=8-11 FLOW_THREADS=4`` (four threads on four cores, beside a flow
run on eight others; CI itself runs with the defaults), checkout of commit 3175c3f with this
section's scripts, 22 December 2026: 444 s in all, of which synthesis of both levels 119 s, the
tile's floorplan, placement and views 253 s, the tile's early run 41 s (SIGNOFF PARTIAL: lock,
placement, constrained, exceptions and sdc passed), ``ci-targets`` 2 s (24 of 24 items pass) and
the top's early run 29 s (SIGNOFF PARTIAL). Figures of that run: utilisation 56.41% at placement
(4,132.3 um2 of cells and taps in a 7,325.6 um2 core); 213 signal pins, all on the north edge,
none in the window 15.06..35.06 um under the keep-out (the nearest 2.98 um from it), 10 in the
west group and 203 in the east group; two chains of 1,293 and 1,294 flops holding all 2,587 scan
flops; the placed block routes M2 to M6 (clock M4 to M6); the top's plan for this tile is a
416.88 x 278.10 um die with the keep-out at 240.13..260.13 x 101.24..121.24 um. The tests
(``make test-targets``) take about 7 s.

Tests
-----

``tests/test_targets.py`` (pytest, ``make test-targets``, part of ``make ci``) runs the check on
a small placed tile (``tests/cases/targets/tile.def``, ``tile.block``,
``scan_chains.txt``: the tile's 87.75 x 87.75 um die, two rows, four scan flops on two chains,
13 signal pins in two groups on the north edge) and a small top netlist (``top.v``: every port
interface, the scan ports at full width, the 25 macro instances), with the checkout's own flow
settings: every item passes. Each item is then seen to fail on one planted fault, each in its
own file of that folder:

* the tile sized for 70% (``utilisation.setting``); rows of 60 sites, 75%
  (``utilisation.placed``); a pin on the west edge (``pins.edge``, ``pins.groups``,
  ``tiles.orient``); a pin under the keep-out (``pins.window``, ``pins.groups``); a west-group
  pin east of the window (``pins.groups``); a register file in the tile (``macros``);
* three chains in the tile's settings (``scan.settings``, ``scan.placed``); a flop on no chain
  (``scan.placed``); chains of 3 and 1 flops (``scan.length``);
* ``MAX_ROUTING_LAYER = M7`` for the tile (``layers.config``); the placed block routed up to M7
  (``layers.block``); a signal pin on M7 (``layers.placed``); an M7 strap in the tile's grid
  (``layers.pdn``);
* a 24 um keep-out (``keepout.plan``); the keep-out obstructing M1 to M6 only
  (``keepout.layers``); a top grid without M9 (``keepout.mesh``); the grid ports east and the
  results north (``pins.edges``); the queue R90 (``macros.orient``, ``macros.facing``) and R0
  (``macros.facing``); both tile rows R0 (``tiles.orient``); one top chain on ``clk`` and two on
  ``apb_pclk`` (``scan.settings``); the top's signals up to M8 (``layers.config``,
  ``layers.pdn``); the north pins on M8 (``layers.pins``); limits that allow supply up to M8 only
  (``layers.pdn``).

Inputs that can't be read fail: a missing DEF, a DEF cut off in its pins, a config value that is
a make reference, an unknown line in ``placed.block``. The verdict check passes the output of an
early run that ends in SIGNOFF PARTIAL and fails one that ends in SIGNOFF FAIL or SIGNOFF OPEN,
one cut off without a verdict, an empty one and a missing one.
