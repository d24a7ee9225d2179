======================================
Surat-MSM: physical implementation
======================================

How the two levels are built from the RTL to GDS: the flow, the floorplans, the power grids, the
clock trees, scan, and the project's own analyses. What the design must meet is in
:doc:`plan`; the figures that each run measured are in ``runs/`` and in the README's table, each
with the run that made it.

.. contents::
   :local:

Flow
====

OpenROAD-flow-scripts (ORFS) runs each level stage by stage from the project's Makefile
(``flow/lib/flow.mk``): ``make LEVEL-synth``, ``-floorplan``, ``-place``, ``-cts``, ``-route``,
``-eco``, ``-final``, with ``LEVEL`` ``msm_tile`` or ``surat_msm``. A stage reruns when the content of its
inputs changes (a checksum file per stage), not their dates, so a fresh checkout of unchanged
sources redoes nothing that a kept build folder holds. The flow library's Tcl files are inputs of
every stage; the report, abstract and flat timing scripts only read databases and are no stage's
input. ``make LEVEL-STAGE-accept`` takes a stage's present inputs as those of its last run, for
edits that cannot change its result (a procedure that only the other level calls, a comment).

Each level's hooks are in ``flow/LEVEL/``: ``setup.tcl`` (settings), ``floorplan.tcl``,
``pdn.tcl``, ``clock.tcl``; the shared procedures in ``flow/lib/`` (``outline.tcl``,
``topplan.tcl``, ``pins.tcl``, ``scan.tcl``, ``clock.tcl``). After each stage
``flow/lib/report.tcl`` writes a short excerpt to ``runs/LEVEL/STAGE.txt`` and, after placement
and at the end, a picture (``runs/LEVEL/STAGE.png``).

The tile is built first. Its abstract for the top (``make msm_tile-abstract``) is a LEF, one
plain Liberty view per corner (slow, typical, fast; ``write_timing_model``) and an early and a
late view per corner, each corner written in an OpenROAD session with that corner alone and from
an SDC without a driving cell on the clock (``flow/lib/abstract.tcl``). The early and late views
(``msm_tile_CORNER_early.lib``, ``_late.lib``) are written by ``flow/lib/handoff_views.py`` from
the plain view and the per-pin figures that ``flow/lib/handoff_view_figures.tcl`` measures in the
same session with the SDC's derates: setup and hold with the derates, the earliest and the latest
clock-to-output with them divided by the top's cell delay derates (0.95 and 1.05,
``TILE_PAIR_DERATES`` of the Makefile, checked against the top's SDC by a test), since the top
derates the tile's cell as any other (Surat-MSM hand-off views, section The tile's early and late
views). From the clock tree on, the top's sessions read them with ``read_liberty -min`` and
``-max`` (``flow/surat_msm/platform.tcl``, given as ``PLATFORM_TCL``); placement reads the late
slow view alone. Until commit 865d585 the top was placed, clocked, repaired and signed off with
the plain views, which flat timing found up to 52.7 ps (setup) and 39.1 ps (hold) kinder at SS,
and its ECO gave the tile instances an early derate of 0.88 for that. The top's floorplan reruns
when the tile's LEF changes; its placement and clock tree rerun when the views change.
``TILE_AS_IS=1`` runs the top's stages on the tile's present views without bringing the tile up
to date first.

From the clock tree on, both levels are repaired at the slow and the fast corner
(``CORNERS='slow fast'``, 10 ps of hold margin).

ECO stage
---------

The flow repairs hold and slew on the global router's estimate of the wires; sign-off reads the
extracted wires, which are slower to model at the fast corner. The eco stage, between route and
final, runs a level's ``flow/LEVEL/eco.tcl`` on the routed database (``flow/lib/eco_stage.tcl``
with the procedures of ``flow/lib/eco.tcl``); a level without that file has no ECO, and the final
stage reads the route stage's database. One round:

#. read the routed database's extraction (OpenRCX with the kit's rules, made in a session of its
   own by ``flow/lib/eco_extract.tcl``) into both corners (``read_spef -corner``), over the global
   router's estimate of every net. The extraction stands apart because ``extract_parasitics``
   drops the detailed router's patches from its session's database: an ECO session that
   extracted first and then routed only its changed nets saw every kept net's patches gone, and
   its router stood at 361,306 violations at 30% of its first pass (record 029);
#. remove the filler cells and open an incremental global route;
#. the level's own edits on extracted wires. The top re-balances its tile clock pins here: on
   extracted wires its own registers come out about 30 ps earlier than the tree's estimate and
   the tile pins about 10 ps earlier (build of commit b383095), so the tiles' registers end late
   against the top's. A tile whose registers (pin arrival plus their mean arrival from the pin)
   lie more than 10 ps after the mean of the top's registers loses as many BUFx2 cells of its
   pin's chain (``remove_buffers``) as make up the difference at 20 ps each. An early tile is
   left as it is: ``insert_buffer`` stopped in the legaliser on this database (signal 8 in
   ``dpl::Opendp::pointOffMacro``), and a buffer made by odb stops the estimator (EST-0104).
   Then long clock wires: a clock net of any tree, gated ones included, whose worst sink slew at
   the slow corner exceeds 240 ps (``repair_design``'s target, 75% of 320 ps) gets a BUFx12f
   halfway to its sinks farther than 50 um from its driver (``repair_design`` leaves clock nets
   alone; in the build of commit 9c1084e the feed of ``u_bank7``'s write clock group hung 237.8 um
   from its group and the group's first delay buffer read 354 ps of input slew at SS at sign-off).
   These edits come before the placement's estimate is made, so the estimator knows their nets;
#. the resizer's estimate for the nets that the repairs create or change becomes the placement's,
   and the extraction is read again over it: with the global router's estimate every repair
   reroutes its nets by the incremental global router, which stopped the top's ECO in
   ``repair_design`` with GRT-0183 (heap underflow during 3D maze routing, a fault of this
   OpenROAD's global router) on the build of commit 4b989eb, while under the placement's
   estimate the level's own edits (``remove_buffers``) stopped with GRT-0703; then
   ``repair_design`` with a slew and a capacitance margin; ``repair_timing -setup`` with the
   level's setup margin (the top's: 25 ps; 5 ps before commit 865d585); ``repair_timing -hold``
   with the level's hold margin, setup kept. The top keeps the input ports' nets dont_touch
   during it: the repair inserts its buffer at the path's first driver whose net it may change,
   on an input-port path the port, whose net then takes the placement's estimate, which put
   22.26 fF on the SDC's BUFx2 driving cell where the routed net had 16.25 fF (19 ps more delay;
   build B, record 031), and the two port paths it split lost 28 and 35 ps of hold. A port whose
   own net reaches a register under the margin with nothing between them (``scan_in[16]`` into
   ``u_ingress``) is then repaired on its own net alone, every other net dont_touch, with 20 ps
   more margin (in build C, run record 034, that pass left the same +2.7 ps at FF at sign-off as
   the plain margin had: its estimate's error there is larger than 20 ps, and the loss of the
   round fell from 28 to 35 ps to 16 to 19 ps, not to zero); then the clock leaves of every tree, gated ones included (until commit 9c1084e
   only the trees reached from the clock port through repeaters were looked at, so a gated leaf
   with 116 ps of clock slew at TT passed the ECO untouched in build B): a leaf driver whose register sinks see
   more than the level's clock slew bound at the slow corner gets the next drive of its buffer
   family; where the worst sink stands more than 30 um from the driver, it moves onto the nearest
   other leaf of the same tree whose driver stands within 30 um of it, and only where there is
   none does a copy of the driver on the same input net stand beside that sink and drive it (and
   the leaf's sinks within 10 um of it); a driver that has no larger drive gets a copy beside the
   half of the sinks on one side of their median, which it then drives. This comes last, because
   a net made outside the parasitics estimator stops its next update (EST-0104). (The copy hung
   on its parent net over about 135 um of wire: 268 ps of input slew at the typical corner, and
   its register became the top's latest in the build of 64785c7);
#. legalise with every unchanged cell locked, so that only new and resized cells move; close the
   incremental global route, which reroutes the nets of new, resized and moved cells and takes
   their detailed wires away; route the detailed wires of those nets alone, every other net
   keeping its wires (the detailed router's first three passes then route only the nets without
   wires; its later passes mend violations where they stand, kept nets included); put the
   fillers back and connect the supplies. The excerpt counts the nets routed again and the hold
   lost between the repair's view and the extracted result. Until commit ca6f4f8 the round
   destroyed the detailed wires of every signal net and routed all of them again from the
   guides (22,455 nets on the top), since a test round that kept the others' wires had not
   converged (record 010; that round also extracted in the session that routed, the likely cause
   there too, not established on the tile); a round
   that kept the wires of the clock nets alone stopped with DRT-0206 on 15 of them (build of
   commit d20a579);
#. write the database, then extract again and report the worst setup and hold slack of each
   corner (``extract_parasitics`` drops the router's patches from the session's database, so the
   database is written first).

The stage reads ``5_3_fillcell.odb`` (the route stage's last database, which it leaves as it is)
and writes ``5_route.odb``, so a rerun starts from the routed database again. Its excerpt, with
the slacks before and after, is ``runs/LEVEL/eco.txt``.

The round's result is not what its repair saw. The repair times the nets that it changes on the
placement's estimate, and the detailed router also reroutes stretches of nets that the round kept
where it mends violations near the new cells. Three cases, read on the top's databases
(OpenRCX extraction, run record 036): a kept 100 um net of the port path ``grid_ld_data[34]`` to
``u_gridport.gl_wdata[34]`` came out of build C's round at 13.3 fF in place of 18.7 fF, 17 ps
faster at SS; on the routed database before the ECO the placement's estimate rated the path
``scan_in[16]`` to ``u_ingress.in_data[41]`` 30 ps slower than its extraction (hold +23.8 against
-6.1 ps at SS); and in build D's round a 110 um net that ``repair_design`` had made on the port
path ``grid_dr_ready`` to ``u_gridport.gd_sel[2]`` came out with 54 ps of wire delay where build
C's had 30 ps, so that setup at SS fell from +35.9 ps on the repair's view to -13.5 ps. The stage
therefore has a second pass, the touch-up (``msm::eco::touch_up``, in sessions of its own): the
round's ``5_route.odb`` is extracted again and read, and

#. where setup at SS is under the round's setup margin, cells of the worst path move, one at a
   time and the slowest first, to their faster threshold-voltage twin of the same layout (the
   ASAP7 L and SL cells have the same outline and pin shapes, which the procedure compares):
   the cells stay where they are and every net keeps its wires, so the figures after it are those
   of the extraction, with no estimate (a fresh session on the same extraction read the same
   slack to 0.01 ps, run record 036);
#. where hold is under the touch-up margin (15 ps at the top), the round's hold repair runs once
   more, and its few new cells are legalised and their nets routed as in the round;
#. the database is written and extracted again for the excerpt.

Ports' allowance. Sign-off and the flat timing across the levels choose the reference register of
the SDC's port budgets themselves (``at_mean_arrival``: the register nearest the mean clock
arrival in their own timing); the flow's SDC keeps the one chosen when the tree was built. In
build C, before the ECO, the flow's register ``u_bank4.a1_addr[2]`` had its early clock arrival at
428.6 ps at SS and 277.1 ps at FF; sign-off's at SS (``u_passctl.st_busy``) 423.4 ps, and flat
timing's 418.3 ps at SS and 271.3 ps at FF. Flat timing therefore read the hold of port paths up
to 10.3 ps below the top's ECO, and its two misses were port paths. Both passes of the top's ECO
lower the minimum input delays of the ``clk`` ports by 12 ps
(``msm::eco::apply_port_allowance``); every figure of the ECO's excerpt includes that.

Only the top has an ECO (``flow/surat_msm/eco.tcl``): 20 ps of hold margin, 25 ps of setup
margin, 25% of slew and 10% of capacitance margin, and a clock leaf bound of 55 ps at the slow
corner in the round; 15 ps of hold margin and the round's setup margin in the touch-up; 12 ps of
ports' allowance in both. The tile passes sign-off without one.

Until commit 865d585 the top's ECO session gave the eight tile instances an early cell-delay
derate of 0.88 in place of the SDC's 0.95: the tile's plain views gave the tiles' outputs an
earliest clock-to-output 6.4% above flat timing's (their single clock-to-output is the latest),
and with them the ECO of commit 6cfccff met +6.8 ps of hold at FF where flat timing read
-4.6 ps at eight read addresses of ``u_bank3``'s register files, driven from ``u_tile3``. The
tile's early view gives the earliest clock-to-output itself, and the session checks that it
reads the tile as early and late views.

Tile (``msm_tile``)
===================

* Outline: a square sized for 60% final utilisation from the synthesised cell area and the
  growth seen from the scan netlist to the routed one (``flow/lib/outline.tcl``,
  ``msm_tile::utilisation``, ``repair_growth``).
* Pins: all signal pins on the north edge on M5, in two groups that leave the window under the
  top's keep-out free; the clock entry with ``stall`` beside it in the east group.
* Power: M1/M2 rails, M5 and M6 straps at a 5.4 um pitch, supply pins on M6
  (``flow/msm_tile/pdn.tcl``). Routing M2 to M6.
* Clock (``flow/msm_tile/clock.tcl``): the ``clk`` pin drives the stall gate, which stands in the
  top row beside the pin (fixed by ``floorplan.tcl``) and is sized to ICGx4 there; the stall
  gate's net drives the pipeline's registers and the three lane gates, each lane gate its lane.
  The tree builder makes a tree for each gated net and balances them. The one free register (the
  reset input register) is taken off ``clk`` before the tree and clocked after it through a chain
  of BUFx2 cells beside it, as many as bring it to the gated registers' mean arrival. The tree
  builder's own balancing had put a chain of BUFx24 delay buffers at the clock entry, which
  clocked that register 60 ps after the port registers' mean and drew the tile's largest supply
  drop.

  - The chain is measured again once its cells are legal and then fixed in place (the repair's
    legalisation had moved them again and made the chain 16 ps slower), and shortened to the
    gated registers' mean less 18 ps: on extracted wires the gated tree's registers come out
    19.1 ps earlier than on the placement estimate at the slow corner (mean 250.2 to 231.1 ps),
    the chain's register 1.1 ps (256.1 to 255.0 ps), since its nets are short (build of commit
    8223295). Aimed at the mean itself, the reset register ended 24 ps after the gated
    registers' mean at sign-off, and its scan input, fed by a gated register, kept 1.2 ps of hold
    at the slow corner (0.3 ps in the build of 64785c7).
  - Clock nets route on M4 and M5 only (``set_routing_layers -clock``), the layers whose
    resistance the tree's wire model takes (M5; M4 within 5%). This did not remove the tree's
    drift above: the 19.1 ps were measured with it.
  - Hold is repaired after the tree with 16 ps of margin: on extracted wires the routed tile
    lost 9.7 ps of the 10 ps margin that the repair had met on the placement estimate, and flat
    timing across both levels read hold inside the tile up to 9 ps worse than the tile alone
    (where the top drove the tile's clock pin with 188 ps of slew; the top now buffers each tile
    clock pin).
* Scan: every plain flop becomes an SDFH scan flop after the floorplan; two chains on ``clk``,
  stitched by location after global placement (``flow/lib/scan.tcl``), each ending in a buffer
  at its ``scan_out`` port. ``doc/scan.rst`` describes the chain flush test.

Top (``surat_msm``)
===================

* Outline (``flow/lib/topplan.tcl``): tiles in two rows of four, lower row R0 with pins up, upper
  row MX with pins down, facing a horizontal spine; plain vertical channels between the columns,
  each at most 12 um (the column pitch is rounded down to the placement grid); a 3:2 die; the
  keep-out of 20 x 20 um centred at 60% of the width and 40% of the height, as a placement
  blockage with obstructions on M1 to M7 (``floorplan.tcl``). Each tile's pair of register files
  stands beside it in the spine, the queue RAM upright in the west column.
* Power (``flow/surat_msm/pdn.tcl``): the top's cells with M5 straps at 2.7 um a pair and M6 at
  5.4 um; M7 straps (0.544 um) over the whole die at 5.4 um a pair, onto the tiles' M6 pins; an
  M8/M9 mesh over the whole die, crossing the keep-out, with straps of 1.6 um at 5.4 um a pair;
  across each register file and the queue RAM, M5 straps at 1.08 um onto their M4 strips and M6
  straps at 1.35 um joined to M7. The drop analysis feeds the mesh at a bump pattern: square pads of 16 um on
  a staggered array, each rail's pads 43.2 um apart, each joining the M9 straps of its net under
  it, with three feed points on each (``flow/lib/bumps.py``, written to
  ``signoff/surat_msm.bumps.toml`` by ``make surat_msm-bumps`` from the final DEF).

  The first routed top had M7 at 10.8 um and the mesh at 21.6 um a pair, and sign-off read 3.62%
  of static drop against the top's 1.4%: under 6 mV at the die's edges, 8 to 12 mV at the tiles,
  19 to 25 mV at the bank pairs in the spine. From M5 up every metal has about 0.35 to 0.45 ohm a
  square in the platform's layer resistances, so a 1.6 um strap every 21.6 um is a sheet of about
  5.4 ohm a square in its direction; the register files draw the most current per area (about
  5.8 mW each from their Liberty view, in 8.36 x 28 um). The pitches above follow from that.
  OpenROAD's own drop analysis (PSM, run by hand on the placed top of this grid's first run with
  its regular bump model at 43 um, not a flow step) read 6.9% for the old grid, 1.6% with the
  denser M7 and mesh and 1.4% with the register files' M6 as well.

  That grid had M5 at 5.4 um in the top's rows and M5 at 2.16 um, M6 at 2.7 um over the macros.
  Sign-off read 1.80% on VDD in the build of commit b383095. Its voltage and current files show
  where: the drop analysis gives each via cut its layer's resistance (17.2 ohm for V1 to V3,
  11.8 for V4 and V5, 8.2 for V6), so the drop collects wherever few vias carry a group's
  current. The worst points lay in the 10.1 um of rows between a bank's two register files,
  which held one VDD strap of M5 (the others fell in the macros' halos): each rail met M5
  through one via stack of about 20 ohm and ran up to 4.7 um to it under the channel's clock
  leaf buffer, its delay buffers and the register files' pin buffers, 6.4 mV at the stack and
  12.6 mV at the rail's end against 2.5 mV outside the channel. Each register file drew about
  10 mA through 40 M5-M6 vias of 2 cuts and 11 M6-M7 vias of 6 cuts: 8.97 mV at the macro
  against 2.7 mV at the cells beside it. M5 at 2.7 um puts two to four straps in every such
  channel and halves every rail stack's current elsewhere; half the pitch of M5 and M6 over the
  macros gives four times the M5-M6 vias and twice the M4-M5 and M6-M7 vias. Sign-off's figure
  for this grid is in the results below.
* Clock (``flow/surat_msm/clock.tcl``):

  - ``clk`` enters at the south edge in the middle channel. The top's stall gate (ICGx4) stands
    at the spine centre with the stall register beside it.
  - The register files' and the queue RAM's clock pins are taken off ``clk`` before the tree.
    The tree builder then makes the free tree (the registers that the stall does not freeze:
    ports, broadcast, counters, the core side of the register block), the gated tree below the
    stall gate, and the macro tree to the eight tile clock pins, balanced with the insertion
    delay of the tile's view.
  - After the tree, each tile's clock pin gets a BUFx6f of its own just outside the tile's edge
    on the pin's side. The tree builder's trunk buffers had driven two tiles' pins over about
    150 um of wire, with 104 and 198 ps of slew at the pins at the slow corner; a tile's first
    clock stages (its stall gate against the free register's chain) slowed unequally, and flat
    timing across both levels broke hold inside ``u_tile3`` by 8.8 ps (build of commit 64785c7).
  - Far branches: a tree net whose driver stands more than 50 um from a sink that is itself a
    clock buffer drives that sink through a BUFx12f at the midpoint of the two. In the build of
    commit a3fd6be one net of the free tree drove 19 buffers over 174 x 78 um; the leaf of the
    ingress registers, 127 um from its driver, came 118 ps after it at the fast corner, a
    wire-dominated delay that does not scale with the corner as the cell-dominated branches do.
    With the 56 to 62 far branches buffered, hold at the ingress rose by 26 ps at the slow corner
    and 33 ps at the fast one (a session on that build's tree).
  - The free tree's root delay chain (the tree builder's ``delaybuf_*`` cells, which balance it
    against the macro tree) loses its buffers nearest the tree while the free registers' 90th
    percentile stands more than half a buffer above the gated registers' (before the leaves'
    raise). In the build of commit ca6f4f8 it stood below (498.7 against 504.5 ps) and no
    buffer was removed.
  - Leaf by leaf: leaves of the free and the gated tree whose registers' mean arrival is more
    than 10 ps below the common target (the 95th percentile of the top's registers, at least the
    gated registers' mean) get BUFx2 cells ahead of their buffer (20 ps left the top's own
    spread at 68 ps after the tree). The tree builder's free tree had its leaves from 425 to
    528 ps against 475 to 517 ps for the gated tree.
  - Clock groups: a group of clock pins is clocked at a target of its own by a BUFx12 beside
    the group, fed from the lowest net of the tree above the group's nearest leaf whose arrival
    reaches the target through a feed buffer (BUFx12f) beside that net's driver and its wire
    to the group, then raised to the target by a BUFx2 chain ahead of the group's buffer
    (``surat_msm::hang_at_target``). A group below the stall gate is fed from below the gate.
  - Port capture registers: the registers that take the ``part_*``, ``grid_*`` and ``res_*``
    inputs (265 in the build of ca6f4f8, found from each input port's fanout) are taken off
    their leaves and clocked 30 ps before the common target, each leaf's as a group of its own
    (27 groups). Their hold checks count from the port budget's reference, the registers' mean
    arrival, early at the fast corner, to their own clock, late: the 5% derates on about 330 ps
    of insertion alone put 33 ps between the two at the fast corner, the ports' minimum delay is
    0, and the ingress's registers, with 20 ps of input path, missed hold by up to 63.8 ps before
    the repair (build with the far branches buffered and no port groups). Sign-off holds the
    registers at ports within 5% of the period (47.15 ps) of the mean arrival; 30 ps leaves room
    for the groups' spread.
  - SRAM clock pins: each bank's two register files form two groups, their write clock pins
    (``wclk``: write enable, address, data and mask) and their read clock pins (``rclk``: read
    enable and address); the queue RAM is a group of its own. Each group's target is the mean
    arrival at the registers that launch into its port's inputs less the port's lead: 70 ps for
    the write port, 30 ps for the read port and the queue RAM. The register files' view asks for
    50 ps of hold at every input and corner (a typical-only view, 10% derate), against about
    30 ps of clock-to-output of the launching registers at the fast corner; the write inputs come
    from the bank's own registers, with 160 to 330 ps of setup slack at the tree in the build of
    commit a3fd6be (``make surat_msm-sram-ports SRAM_PORTS_SOURCE=4_0_tree``), the read inputs
    from the tile's read address (hold) and the reset synchronizer's fanout (setup, 8.6 ps at
    ``u_bank6``), so the read port keeps the smaller lead. Until commit a3fd6be the two ports of a
    bank were one group with a 30 ps lead, hung one level above the nearest leaf and moved up the
    tree only to drivers within 30 um: five of the nine groups came 8 to 63 ps after their target
    (``u_bank7`` 544.0 against 480.8 ps), and their banks had the most hold misses before the
    repair (``u_bank3``: 104 endpoints, worst -59.8 ps).
  - Last, the tile pins: each pin buffer's output is delayed by a BUFx2 chain to a common
    target, the later of the latest pin and the arrival that centres the tiles' registers (pin
    arrival plus the registers' mean arrival from the pin, which the tile's abstract writes
    beside its slow view as ``msm_tile_slow.clock``, with the SDC's derates) on the top's
    register target. Until commit 6cfccff the midpoint of the view's earliest and latest clock
    tree path stood in for that mean; it lies 14 ps below it (207.0 against 221.3 ps), and with
    the drift below the tiles' registers came out 18 ps after the top's in flat timing (507.1
    against 488.8 ps, build of commit b383095), which moved the port reference of flat timing
    16 ps late and failed setup on six input-port paths by 15.9 ps. Balanced among themselves only and before the other leaves were
    raised, the tiles' registers had come out 25 ps before the top's on average and the tile
    pins 40 ps apart on extracted wires (``u_tile0`` 202 ps against ``u_tile7`` 239 ps).
  - Clock nets route on M4 and M5 only, the layers whose resistance the tree's wire model takes
    (before, the trunk took M6 and M7 too, with 60% of M5's resistance, and the routed trunk came
    out 23 ps earlier than the balance assumed; the tile shows a like drift on M4 and M5 alone,
    so the layers are not its whole cause).
  - Then setup and hold repair at both corners. ``build/flow/surat_msm/reports/.../
    cts_hold_before_repair.txt`` lists the hold misses before the repair by unit.

* Scan: the top's own flops in three chains (two on ``clk``, one on ``apb_pclk``); each tile's
  two chains pass to top ports one to one.

Clock skew budget
=================

The requirement's skew (at most 100 ps at SS, late arrival, over every flip-flop of the top and the
tiles) is judged by the project's flat timing (:doc:`flat_timing`). It is the sum of two parts:

* the tile's own spread, from its clock pin to its registers: 22.3 ps at SS in the tile's
  final report (``runs/msm_tile/final.txt``; 55.5 ps in the build of 64785c7, when the reset
  register's chain came out 35 ps late);
* the window in which the top places its own registers and the tiles' registers: the top's own
  spread (72.2 ps at SS after the ECO, 73.5 ps in the build of 64785c7) and the offset of the
  tiles' register window within it, set by the tile pins' common target (the tiles' registers
  centred on the top's register target at the tree, the pins within 8 ps of that target) and
  by the ECO's re-balance on extracted wires (the tiles' registers within 10 ps of the top's
  mean).

The aim is 90 ps or less after the ECO, so that a later ECO round, which moved the top's own
spread by 13 ps in the build of 64785c7, cannot reopen the limit. Flat timing's figures at SS and
FF for the build of this flow are in the results below.

Hold margins
============

The SDC already carries the on-chip variation (5% early and late derates on every cell and net)
and 8 ps of hold uncertainty. The margins below cover what lies between the repair's view of the
wires and sign-off's, and between one level alone and both levels flat:

* Tile, 16 ps after the tree (placement estimate): the routed tile on extracted wires kept 0.3 ps
  of the 10 ps that the repair had met (build of 64785c7), and flat timing read hold inside the
  tile up to 9 ps worse than the tile alone; the part of the latter that came from the top's slow
  clock edges at two tile pins is gone with the pin buffers. With 16 ps the tile's sign-off read
  +10.6 ps.
* Top, 20 ps in the ECO stage (extracted wires, with the global router's estimate for the nets
  that the ECO changes): in the build of 64785c7 the repair met +20.0 ps on its own view, the
  rerouted and extracted top read +10.1 ps (9.9 ps lost to the estimate of the changed nets), and
  flat timing read the top's hold at FF 8.3 ps below the top alone (+1.8 ps). 9.9 + 8.3 = 18.2 ps:
  20 ps leaves 1.8 ps. In the build of commit b383095 the repair met +20.0 ps again, the
  rerouted top read +6.8 ps at FF (13.2 ps lost) and flat timing +2.3 ps at FF (4.5 ps below the top
  alone): 17.7 ps of the 20 ps were used, so no part of the margin stands without a measured
  reason; what it costs is in the next section.

ECO size by cause
=================

The top's ECO in the build of commit b383095 (``runs/surat_msm/eco.txt``; cells compared between
``5_3_fillcell.odb`` and ``5_route.odb``, fillers, decaps and taps left out): 2,262 new cells, of
which 2,217 hold buffers (BUFx2; 2,519 endpoints at the fast corner below the 20 ps margin, 18
below zero), 16 buffers of ``repair_design`` for slew and capacitance (59 slew violations against
the 15% margin, 29 cells resized), one threshold swap for setup (-1.6 ps to +19.2 ps on the
ECO's view), and no clock edit (no leaf over the 55 ps bound). The top then has 25,955 cells of
its own (27,579 in the build of 64785c7), 6,672 of them hold buffers: 4,455 come from the tree
stage's repair, whose census of hold misses before the repair
(``cts_hold_before_repair.txt``) lists the register files (their views ask for about 50 ps of
hold at their inputs), the ingress and the egress units first. The hold buffers draw 1.8% of the
top's own power (next section).

Hold buffers by cause (release 1.2 work)
----------------------------------------

Census of the hold misses before the tree stage's repair (fast corner,
``cts_hold_before_repair.txt`` and the log lines of ``surat_msm::sram_hold_census``; run record
030), and the hold buffers that the flow inserted:

====================================  ====================  ====================
figure                                build of a3fd6be      build B (21bc834)
====================================  ====================  ====================
register-file inputs                  453 (-9,115 ps)       1 (-2.6 ps)
ingress (port part_*)                 133 (-7,132 ps)       97 (-2,039 ps)
egress, register block, broadcast     137 (-1,037 ps)       136 (-1,525 ps)
grid port                             54 (-395 ps)          35 (-335 ps)
hold buffers, tree stage's repair     3,420                 1,579
hold buffers, final                   6,518                 4,683 (record 031)
====================================  ====================  ====================

(Sums of negative slack in brackets.) The register files' misses went with their clock groups at
their targets; the ingress's with the far branches and the port capture groups (section Top,
clock). What remains before the repair are the scan paths between the free and the gated tree
(egress, register block: the free tree's registers came out 9.4 ps later than the gated ones on
average once the SRAM groups' feed buffers hung on the free tree, 4.8 ps after the leaves'
raise) and the input ports' frame. The ECO then adds about as many cells as
before (2,637 in build B's first ECO against 2,671): on extracted wires, before it, hold read
-25.9 ps at FF, and its 20 ps margin covers what the repair's view loses against the extraction.

Power by class
==============

``make power-breakdown`` (``flow/lib/power_breakdown.py``) sums sign-off's per-instance power
(the workload's activity, TT) by class of instance into ``runs/LEVEL/power.txt``. For the top, in the build of 64785c7 (``runs/surat_msm/power.txt`` is
rewritten by each ``make results``; in the build of b383095 it reads 114.2 mW, clock network
6.25 mW in 732 cells, hold buffers 1.64 mW): of the top's own 114.5 mW from its instances, the 17 macros
take 96.8 mW (84.6%), the clock network 6.0 mW (5.2%), the registers 4.7 mW (4.1%), the logic
4.9 mW (4.3%) and the hold buffers 2.1 mW (1.8%). Sign-off's total for the top, 229.7 mW, adds
to these the eight tiles' 95.2 mW (each with its own run's 11.9 mW) and 20.0 mW that the limits
give the macros for the drop analysis (1.2 mW for each register file, 0.8 mW for the queue RAM;
``signoff/surat_msm.limits.toml``, section power); so the top's own share, about 134.5 mW, is
87% macros. In the tile (11.9 mW) the clock network takes 28.2%, the registers 30.0% and the
logic 41.5%.

Own analyses
============

* Flat timing across the hierarchy, with the stall and broadcast slacks, skew and insertion
  delay: :doc:`flat_timing` (``make flat flat-check``).
* Keep-out, channel widths, tile utilisation, SLVT share: :doc:`checks` (``make checks``).
* Scan chain flush on the final netlists: :doc:`scan`.

Results and open items
======================

The flow of this document from commit 865d585 on (tile pairs, clock plan, ECO of changed nets)
has been built once, as build B (run records 029 to 031; excerpts in ``runs/build-b/``): the
top's sign-off FAIL on one grid-port input's hold (-1.44 ps at FF) and on clock slew at TT at
nine register pins, with flat setup +21.46 ps at SS, clock skew 77.98 ps, 4,683 hold buffers and
24,069 cells at the top. What follows is the record of the earlier flow, whose clean build is
release 1.1.

From the flow of commit b383095 (the tile's flow as in d20a579), run stage by stage on this
machine on 2026-12-22/23; the report excerpts are in ``runs/``, the runs in ``runs/runs.csv``
and ``runs/records/``.

* Tile: 87.75 x 87.75 um, 31,821 cells final (28,880 synthesised), utilisation 59.47%; sign-off
  full run SIGNOFF PASS, 27 checks (``runs/msm_tile/signoff.txt``): setup +105.2 ps, hold
  +10.6 ps, 11.98 mW. A clean-checkout ``make signoff`` of b383095 gave the same tile figures.
* Top: 416.88 x 278.10 um, 25,955 cells of its own final; the full sign-off
  (``runs/surat_msm/signoff.txt``) passes every check but ``ir``: static drop 1.80% on VDD
  against 1.4%, at the gated tree's buffers in the spine centre (1.36% at the same place in the
  build of 64785c7). Sign-off's voltage map puts the worst points at the west end of rows 610 to
  613, beside the register file of ``u_bank5``, where the rails end at the macro and are fed
  from one side: the gated leaf buffer ``clkbuf_4_6__f_gclk`` (BUFx24) and its CTS load stood
  there before, and the leaf raise put four BUFx2 delay buffers beside them (the clock network as
  a whole rose only from 5.98 to 6.25 mW). Keeping clock cells off the rows' ends beside macros
  is the next change.
* Across both levels (``runs/flat/summary.txt``): clock skew 80.0 ps at SS (105.2 ps before),
  insertion delay 531.0 ps, hold +22.3 ps at SS and +2.3 ps at FF, stall and broadcast nets with
  positive slack; setup -15.9 ps at SS on six input-port paths from ``grid_dr_ready``: the port
  budget counts from the mean clock arrival over every flip-flop of the session, the tiles'
  20,696 registers among them, which now lie later than the top's own; sign-off's top run counts
  from the top's own registers and passes.
* Open, in ``signoff/pending``: the top's drop and the flat port setup above.
