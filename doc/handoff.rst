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
KLayout's module, for the GDS).

The steps, in order: the tile's three Liberty views; each level's SDC of each mode; the top's three
Liberty views; each level's LEF and netlist with supply connections; each level's GDS; the copy
into ``build/handoff/LEVEL/``; the checks, which write ``build/handoff/MANIFEST.txt`` (generated:
the inputs, every file with its size, checksum and maker, every check with PASS or FAIL). The
target fails when a check fails or cannot run.

A full run on a copy of the final databases of the rebuild at commit 64785c7 (the results
committed in 3175c3f) took 331 s (``make handoff HANDOFF_FLOW_BUILD=...`` on 2026-12-22 into an
empty ``build/handoff``, 4 threads on processors 11 to 14 while the flow ran on others; the
checks 4 s of it); every check passed. A second run took 397 s, with more of the flow's stages
running beside it.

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
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the Liberty timing views of mode func at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``flow/lib/abstract.tcl``, one corner a session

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
and read the tile's hand-off view of the same corner and the memories' typical views. There are no
views of mode scan_shift.

Clock tree paths of ``clk`` (rise): tile 186.3 to 248.0 ps at SS, 140.4 to 178.0 at TT, 114.3 to
139.0 at FF; top 181.6 to 519.8 ps at SS, 149.6 to 409.5 at TT, 133.0 to 358.6 at FF. The top's
earliest figure is a tile's clock pin, its latest a register.

Two properties of OpenSTA's ``write_timing_model`` matter to whoever times with these views: it
sets the SDC's derates aside while it writes the model, so that the 5% of on-chip variation, and
the 10% on the memories' typical-only views, are not in the arcs; and it writes one clock-to-output
delay, the latest, which then also stands for the earliest. Both make the views kinder than the
routed design; the section below gives the sizes.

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
  the corner's conditions listed;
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
ports, a truncated Liberty file, a Liberty file without the level's cell, a truncated LEF) and
stops if any of them passes.

Views against flat timing
=========================

``make flat-views`` (``flow/lib/flat_views.mk``) compares the hand-off's Liberty views at SS and
FF with flat timing of the hand-off's netlists and parasitics (both levels, loaded as
``flow/lib/flat_timing.tcl`` loads them), all under one SDC: the top's hand-off SDC of mode func
with the reference pins left out. The method and the tables are in Flat timing across the
hierarchy, section Views against flat timing; the figures below: ``make flat-views`` on the hand-off
of the final databases of the rebuild at commit 64785c7 (tile of 17:23 UTC, top of 21:00 UTC on
2026-12-22). The run on the hand-off of release 1.0 (commit cda9bec, 2026-12-23 14:53 UTC) is the
excerpt in ``runs/flat/views.txt``: tile view up to 52.7 ps kinder for setup and 39.1 ps for hold,
top view up to 87.2 ps and 260.8 ps, at SS; the same causes.

Both views are kinder than flat timing by more than 5 ps at many pins, so both are defective by
the project's rule:

* ``surat_msm`` view: up to 81.8 ps for setup (``apb_presetn``, SS; 62.1 at FF) and 283.1 ps for
  hold (``res_data[39]``, SS; 203.3 at FF); at the inputs 17 to 54 ps for setup and 24 to 97 ps
  for hold at SS, the largest of each port group.
* ``msm_tile`` view, at the eight tiles' pins in the top: up to 50.2 ps for setup
  (``u_tile1/cfg_parity[1]``, SS; 45.2 at ``u_tile3/stall``, FF) and 45.3 ps for hold
  (``u_tile3/rd_data[13]``, SS; 24.9 at FF).

The causes, each measured: the SDC's driving cell on data inputs counted into the view's arcs
while the level above adds its own driver (at the top the SDC's buffer drives up to 24 fF at a
port, 64 ps at SS; 4 to 26 ps at the tile's inputs); the derates that ``write_timing_model`` sets
aside (12 to 21 ps for setup and 13 to 17 ps for hold at the tile's inputs at SS); the latest
clock-to-output standing for the earliest (11 to 21 ps at the tile's outputs, up to 283 ps at the
top's); and, in the top, the slews at the tile pins (100 to 330 ps at data inputs,
105 ps and 199 ps at the clock pins of ``u_tile0`` and ``u_tile3`` at SS), which the views' scalar
arcs, written at a buffer's slew and an ideal clock edge, do not follow. The first is a matter of
the view's script; the section in Flat timing across the hierarchy gives the change proposed for
``flow/lib/abstract.tcl`` and what it was measured to remove.

Limits
======

* Mode func only for the Liberty views; the SDC of mode scan_shift is handed off.
* One RC corner (the kit's rules hold one model).
* The memories have typical views only and no layout in the kit; the chip brings both.
* The views do not carry on-chip variation or the earliest clock-to-output (above): the level
  above times hold at the block's outputs, and every path against the block's inputs, with the
  margins that the comparison gives, or with the block's netlist and parasitics.
