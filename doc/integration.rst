================================
Surat-MSM: integration notes
================================

What the owner of the chip's top level needs in order to place, clock, reset, supply and test
``surat_msm``. It covers the outline and pins, the keep-out for the supply and aging monitor,
clocks, resets, port budgets, power, scan, the SRAM models, and what sign-off covered. The ports'
function is in the Surat-MSM interface specification. The design's targets are in the Surat-MSM
specification.

.. contents::
   :local:

Sources of the figures
======================

The figures of sections Clocks, Port budgets, Power, Static drop, Scan and What sign-off covered
come from one ``make signoff`` of commit 89a2cc2 in a clean clone with an empty build folder
(2026-12-23, 8 threads; run record 023), whose excerpts are committed in c1e8546: SIGNOFF PASS at
both levels, and the project's flat timing, physical checks and scan flushes pass. The
clean-checkout ``make signoff`` of commit c49160a (run record 025; release 1.1) rebuilt the
design with the same figures: sign-off's recorded figures, the layout pictures and the scan
reports did not change. The outline,
pin and bump figures were read from the final DEF of the rebuild at commit 64785c7 (results
committed in 3175c3f); the outline, the pins, the floorplan and the grid's M8/M9 mesh are the
same in both builds (same floorplan scripts; the die, core, keep-out and channel figures of the
own checks are equal). Each figure names its source by one of these labels:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - label
     - run and report
   * - top sign-off
     - ``signoff run signoff/surat_msm.toml`` on the top after the ECO stage: SIGNOFF PASS, 28
       checks passed. Excerpt in ``runs/surat_msm/signoff.txt``; recorded figures in ``runs/signoff.csv``.
       "Top sign-off, full report" marks a figure that comes from the same run's full report. That
       report is not committed, and the excerpt does not carry the figure.
   * - tile sign-off
     - ``signoff run signoff/msm_tile.toml`` on the routed tile: SIGNOFF PASS, 26 checks passed
       (``runs/msm_tile/signoff.txt``, ``runs/signoff.csv``). "Tile sign-off, full report" is
       read as above.
   * - flat timing
     - The project's static timing of the top and eight tiles as one netlist
       (``runs/flat/summary.txt``). Described in Flat timing across the hierarchy.
   * - final stage
     - The flow's report after the final stage (``runs/surat_msm/final.txt``,
       ``runs/msm_tile/final.txt``), slow corner.
   * - own checks
     - The keep-out, channel, utilisation and SLVT checks on the final DEF and GDS
       (``runs/checks/summary.txt``, ``runs/checks/keepout.txt``).
   * - scan flush
     - The chain trace and flush on the final netlists (``runs/scan/top.txt``,
       ``runs/scan/tile.txt``).
   * - final DEF
     - The top's final DEF from the same rebuild (``6_final.def`` of 2026-12-22 21:00 UTC). Its
       ``DIEAREA``, ``ROW``, ``PINS`` and ``SPECIALNETS`` sections were read for this document
       with a short script, which is not committed.
   * - bump file
     - ``signoff/surat_msm.bumps.toml`` as committed in 3175c3f. ``flow/lib/bumps.py`` wrote it from
       the same final DEF.

Outline
=======

Die and core
------------

* Die: 416.88 x 278.10 um (115,934 um2), origin at the lower left corner (final DEF; top
  sign-off).
* Core, as the bounding box of the rows: x 1.08 to 415.80 um, y 1.08 to 277.02 um, which is
  414.72 x 275.94 um (114,438 um2) (final DEF; top sign-off).
* Inside the die: eight tiles of 87.75 x 87.75 um. The lower row (``u_tile0`` to ``u_tile3``) is
  at y = 4.32 um and the upper row (``u_tile4`` to ``u_tile7``, mirrored) at y = 186.03 um. The
  columns are at x = 26.352, 125.712, 225.072 and 324.432 um. The spine between the rows holds
  the 16 register files and the top's logic. The queue RAM stands in the west column at x =
  4.32 um (final DEF). The plan is in the Surat-MSM specification, section 7.
* Layers: signals use M1 to M7, and M8 and M9 carry only the supply mesh (top sign-off,
  ``routing``). Chip signal routing over the block was not analysed.

Pins
----

The DEF has 459 signal pins and no supply pin. The supplies are the M8/M9 mesh (see Power).
Positions are the centres of the pin shapes in um along the edge, measured from the die's lower
left corner. Bus bits run in ascending order, with bit 0 at the low end (final DEF).

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - edge
     - layer, shape
     - ports
     - position along the edge
   * - west (x = 0)
     - M4, 0.384 x 0.024 um, 0.48 um pitch
     - ``part_valid`` 34.140, ``part_ready`` 34.620, ``part_data[0:127]``
     - y 34.140 to 96.060 (220 pins on this edge)
   * -
     -
     - ``apb_pclk`` 182.028, ``apb_presetn`` 182.508, ``apb_psel`` 182.988, ``apb_penable``
       183.468, ``apb_pwrite`` 183.948, ``apb_paddr`` 184.428 to 189.708, ``apb_pwdata`` 190.188
       to 205.068, ``apb_pstrb`` 205.548 to 206.988, ``apb_pprot`` 207.468 to 208.428,
       ``apb_prdata`` 208.908 to 223.788, ``apb_pready`` 224.268, ``apb_pslverr`` 224.748
     - y 182.028 to 224.748
   * - east (x = 416.88)
     - M4, 0.384 x 0.024 um, 0.48 um pitch
     - ``res_valid`` 123.468, ``res_ready`` 123.948, ``res_data[0:63]`` 124.428 to 154.668
     - y 123.468 to 154.668 (66 pins)
   * - north (y = 278.10)
     - M7, 0.032 x 0.384 um, 0.384 um pitch
     - ``grid_ld_valid`` 183.312, ``grid_ld_ready`` 183.696, ``grid_ld_data[0:63]`` 184.080 to
       208.272, ``grid_dr_valid`` 208.656, ``grid_dr_ready`` 209.040, ``grid_dr_data[0:63]``
       209.424 to 233.616
     - x 183.312 to 233.616 (132 pins)
   * - south (y = 0)
     - M5, 0.024 x 0.384 um
     - ``scan_in``/``scan_out`` ``[0]``, ``[1]``, ``[8]``, ``[9]`` (``u_tile0``, ``u_tile4``),
       ``scan_en`` 24.588, ``scan_in[18]`` 24.972, ``scan_out[18]`` 25.356
     - x 21.516 to 25.356 (41 pins on this edge in four groups)
   * -
     -
     - ``scan_in``/``scan_out`` ``[2]``, ``[3]``, ``[10]``, ``[11]`` (``u_tile1``, ``u_tile5``),
       ``scan_in[16]`` 124.332, ``scan_out[16]`` 124.716
     - x 121.260 to 124.716
   * -
     -
     - ``rst_n`` 218.268, ``clk`` 219.276, ``scan_in``/``scan_out`` ``[4]``, ``[5]``, ``[12]``,
       ``[13]`` (``u_tile2``, ``u_tile6``)
     - x 218.268 to 224.076
   * -
     -
     - ``scan_in``/``scan_out`` ``[6]``, ``[7]``, ``[14]``, ``[15]`` (``u_tile3``, ``u_tile7``),
       ``scan_in[17]`` 323.052, ``scan_out[17]`` 323.436
     - x 319.980 to 323.436

``clk`` enters in the middle channel (x 213.46 to 225.07 um) and runs north to the clock root at
the spine centre (Surat-MSM specification, section 7).

Keep-out for the supply and aging monitor
-----------------------------------------

* Position and size: 20 x 20 um at x 240.128 to 260.128 um, y 101.240 to 121.240 um. That is
  centred at (250.128, 111.240) um, which is (0.6 W, 0.4 H) of the die (own checks, keepout.txt;
  settings ``keepout_size``, ``keepout_fx`` and ``keepout_fy`` of ``flow/lib/topplan.tcl``).
* Where it lies: in the spine above tile column 2 (``u_tile2``), between the register-file
  pairs of ``u_bank1`` (east edge at x 194.55 um) and ``u_bank2`` (west edge at x 264.82 um), at
  the height of the lower row of register files (y 96.43 to 124.43 um) (final DEF). The clock
  trunk runs along the spine north of it (Surat-MSM specification, section 7).
* What the block leaves there: no cells and no wires, vias or pins on M1 to M7, supply straps
  included. The M8 and M9 straps of the mesh cross the keep-out without a break. The own checks
  found 0 of 199,542 components overlapping it and 0 shapes on any layer other than M8, V8, M9
  and V9, in both the DEF and the GDS. They also found 8 M8 straps (horizontal) and 8 M9 straps
  (vertical) running edge to edge across it (own checks). The final DEF marks the rectangle only
  as a placement blockage. The flow's M1 to M7 routing obstructions are in its database and are
  not written to the final DEF (Physical checks of the routed layouts, section Keep-out (top)).
* The monitor: the chip's supply and aging monitor is expected to sit inside this rectangle,
  under the block's M8/M9 mesh. Nothing of the block connects to it. The chip defines how the
  monitor is fed from the mesh and how its signals are wired. The block reserves no M1 to M7
  routing channel from the rectangle to its edge.
* Local supply: in the top's sign-off drop analysis of the rebuild at 64785c7 (typical corner,
  0.7 V), cells within 5 um of the keep-out saw at most 3.9 mV of drop on VDD and 4.1 mV on VSS,
  against 9.53 mV and 8.17 mV at the worst points of that die. Those figures were read from that
  analysis's voltage files; they were not read again for the present grid, whose worst points
  are 6.24 mV and 4.88 mV (top sign-off). Sign-off reports only the worst points.

Clocks
======

``clk``: insertion delay and skew
---------------------------------

``clk`` is 943 ps in mode ``func`` (SS, 0.63 V, 100 C). These figures were measured from the
``clk`` port to the clock pins of every flip-flop of the top and the eight tiles, including each
tile's internal tree (flat timing):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS (late)
     - FF (late)
     - target
   * - insertion delay (latest flip-flop)
     - 513.5 ps
     - 336.4 ps
     - 595 ps at SS: met
   * - skew over 23,536 flip-flops
     - 66.1 ps
     - 46.7 ps
     - 100 ps at SS: met
   * - arrival range (late)
     - 447.5 to 513.5 ps
     - 289.7 to 336.4 ps
     -
   * - spread within the top's own flip-flops
     - 66.1 ps
     - 35.0 ps
     -
   * - spread within each tile
     - 22.3 ps
     - 28.0 ps
     -

The earliest flip-flop is ``u_broadcast.rd_q`` and the latest ``u_bank2.wm_pot1`` (SS). Sign-off
does not judge flat timing ('signoff help levels'). In the build of 64785c7 the skew was
105.2 ps; the clock changes that brought it to 66.1 ps are in the Surat-MSM physical
implementation, section Clock skew budget.

Top sign-off counts only the top's own registers (the tiles are timed by their Liberty views):

* Mean clock arrival at the top's ``clk`` registers: 454.8 ps at SS, 353.4 ps at TT and
  295.8 ps at FF. The corresponding ``apb_pclk`` figures are 107.7, 84.8 and 72.6 ps (top
  sign-off, ``report.json`` figures). These were measured with the SDC's ``BUFx2_ASAP7_75t_L`` driving the
  clock ports.
* Port skew: the registers on port paths lie within 22.7 ps of that mean (limit 47.15 ps) (top
  sign-off, ``report.json`` figure ``port_skew_ns``, the worst of its corners).
* Clock slew: at most 39.6 ps (limit 60 ps) (top sign-off, ``report.json`` figure
  ``clock_slew_ps``).

Balancing the block's ``clk`` pin
---------------------------------

The chip's clock tree must treat the block's ``clk`` pin as a sink with an insertion delay of its
own, not as a register clock pin. The chip must balance it so that the block's mean register
arrival falls at the same time as the clock at the chip's registers that launch into, or capture
from, the block's ports. The port budgets (section Port budgets) count from that mean. The block's
Liberty views carry the delay from ``clk`` to the registers as the clock tree path of the ``clk``
pin (``min_clock_tree_path``, ``max_clock_tree_path``). The tile's views serve the top's own tree
builder in the same way (Surat-MSM physical implementation, section Top). The top's views are
listed in the Surat-MSM hand-off views, which say how to read them (an early and a late view per
corner, with ``read_liberty -min`` and ``-max``, the block's cell without cell delay derates;
section Liberty views). No committed report gives their clock tree path values:
**not measured** here.

``apb_pclk`` and the clock-domain crossings
-------------------------------------------

``apb_pclk`` (10 ns) has no phase relation to ``clk``. Every crossing takes one of two forms
(``rtl/lib/msm_sync.sv``, ``rtl/top/msm_regs_apb.sv``, ``rtl/top/msm_regs_core.sv``; Surat-MSM
specification, section 5):

* A single bit through its own ``msm_sync``: two plain flip-flops without reset, output two to
  three receiving-clock edges after the input. These bits are the request into the core and the
  APB domain's copy of the core reset into the core. Towards APB they are the acknowledge, the
  pass-completion toggle and the STATUS bits busy, loading, draining, active set and the two
  set-valid flags, each independent.
* Multi-bit data only behind the four-phase handshake. The request data are held in registers
  without reset from before the request rises until the acknowledge is seen. The response and
  the counter snapshot are written where the acknowledge rises and held while it is high. The
  cycle counters therefore cross as a snapshot, never bit by bit (Surat-MSM design review table,
  first review, case 5).

Each reset has its own ``msm_reset_sync`` (see Resets). The SDC bounds every crossing path by one
period of the receiving clock (``set_max_delay`` of 943 ps towards ``clk``, 10 ns towards
``apb_pclk``, ``-ignore_clock_latency``) and removes its hold check
(``constraints/surat_msm.func.sdc``). Sign-off's ``crossings`` check found 603 crossings, each of
a listed scheme (top sign-off, full report). That check examines the structure only. Data
stability is left to the bench assertions ``a_data_held`` and ``a_resp_held``. The synchronisers
are the kit's plain flip-flops, and their mean time between failures was not computed: **not
measured**.

Resets
======

The full rules are in the Surat-MSM interface specification, section Resets. In short:

* ``rst_n`` (core) asserts asynchronously at the first two flip-flops of its ``msm_reset_sync``
  and of the APB domain's copy of the core reset. Two plain flip-flops follow, and only their
  output is used. Logic and ports enter reset at the second rising ``clk`` edge after ``rst_n``
  falls. A transfer at the first or second edge is still taken. The core leaves reset four
  ``clk`` edges after ``rst_n`` rises. ``clk`` must run during the reset.
* ``apb_presetn`` (APB) works in the same way on ``apb_pclk``. It must be low at one rising
  ``apb_pclk`` edge at least (two at power-up), and the setup phase of the first access is
  sampled at the second rising edge after it rises at the earliest. The APB logic leaves reset up
  to four ``apb_pclk`` edges after it rises.
* A core reset alone clears the pipeline, the queue pointers (queued particles are lost), the
  stall, pass control (both sets invalid, set 0 active), the origin copies, the grid ports, the
  counters and the core side of the crossing. SRAM contents are kept. After it, the first commands
  are LOAD (into set 1), SWAP and LOAD (into set 0), as needed.
* An APB reset alone returns the APB registers to their reset values and restarts the handshake.
  A running pass, load or drain goes on. A command raised before the APB reset either runs with
  its data as written or does not run. STATUS shows which.
* The APB domain's copy of the core reset shows in STATUS[9]. A command or counter read while it
  shows the core in reset completes with PSLVERR and runs nothing. STATUS[9] shows a core reset in
  reads whose setup phase is sampled from the third rising ``apb_pclk`` edge after ``rst_n`` falls;
  software waits for STATUS[9] = 0 after that.
* No order between the two resets is required, since each works alone. The path from each reset
  pin to the synchronisers' first stages is bounded to 943 ps (``set_max_delay``) and has no hold
  or removal check. The release is synchronised, so it may come at any time relative to the
  clocks (``constraints/surat_msm.func.sdc``).

Port budgets
============

The budgets are the delays outside the block, per port group, in ``constraints/surat_msm.func.sdc``
and ``constraints/surat_msm.scan_shift.sdc``. Sign-off's ``sdc`` check holds the budgets to the
locked limits. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - outside, max
     - clock
     - mode
   * - ``part_*``
     - 470 ps
     - ``clk``
     - func
   * - ``grid_*``
     - 425 ps
     - ``clk``
     - func
   * - ``res_*``
     - 330 ps
     - ``clk``
     - func
   * - ``apb_*``
     - 5 ns
     - ``apb_pclk``
     - func
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - 471.5 ps
     - ``clk``
     - func (no shift)
   * - ``scan_in[18]``, ``scan_out[18]``
     - 5 ns
     - ``apb_pclk``
     - func (no shift)
   * - every timed port
     - 5 ns
     - ``clk``; ``apb_pclk`` for APB and chain 18
     - scan_shift
   * - ``rst_n``, ``apb_presetn``
     - ``set_max_delay`` 943 ps to the synchronisers, no hold
     - none
     - both

How they are counted: the SDC sources ``/opt/signoff/sdc.tcl`` and applies each budget with
``at_mean_arrival CLOCK``. Before the clock tree that is ``-clock CLOCK``. After it, the tool adds
a ``-reference_pin`` at every corner, so that the budget counts from the mean clock arrival at the
registers of the port's clock ('signoff help timing'). In sign-off and in the flow the mean
covers only the top's own registers: the tiles and the SRAMs are left out. Every functional port
goes to or comes from one of those registers. An input budget of 470 ps thus means that the data
reach the pin at most 470 ps after the edge as the block's registers see it on average. The
block's path from the pin to its register then has the rest of the period, less the 28 ps setup
uncertainty. An output budget of 330 ps leaves the chip 330 ps from the pin to its capturing
register, up to the next edge at the block's mean arrival. Port registers lie within 22.7 ps of the
mean (top sign-off).

Boundary conditions: every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and
every output drives 5 fF, in every mode. A slower driver or a larger load was not timed. The worst
setup slack at the output ports is +97.8 ps at SS (final stage). The top's worst setup slack is
+11.0 ps at SS and its worst hold slack +8.1 ps at FF (top sign-off).

Power
=====

Power per level
---------------

The workload is the bench run ``+test=workload`` on the final netlist with extracted parasitics,
mode ``func`` at the typical corner, ``clk`` at 943 ps and ``apb_pclk`` at 10 ns, over 6,456 ns
(top sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - power
     - source
   * - ``msm_tile``, one instance
     - 11.98 mW
     - tile sign-off (``runs/signoff.csv``)
   * - ``surat_msm``, with its eight tiles
     - 230.18 mW
     - top sign-off (``runs/signoff.csv``)

Breakdown
---------

``flow/lib/power_breakdown.py`` splits each level's per-instance power table of its sign-off run
by class of instance (``runs/surat_msm/power.txt``, ``runs/msm_tile/power.txt``, generated by
``make signoff``). The top's own instances, 114.38 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - class
     - cells
     - mW
     - share
   * - clock network
     - 703
     - 6.25
     - 5.5%
   * - registers
     - 2,973
     - 4.72
     - 4.1%
   * - macros (16 register files, the queue RAM)
     - 17
     - 96.79
     - 84.6%
   * - hold buffers
     - 6,518
     - 1.54
     - 1.3%
   * - logic
     - 15,664
     - 5.08
     - 4.4%

The eight tiles count with their own run's 11.98 mW each (95.8 mW); sign-off's total of
230.18 mW also holds the configured additions for the macros (``power.macro_mw``). The tile's
11.98 mW: clock network 3.36, registers 3.56, hold buffers 0.12 and logic 4.93 mW (tile's
breakdown). Leakage of the top is 2.23 mW (top sign-off, ``report.json``). The SRAM figures come
from the kit's typical-only views, so sign-off marks power and drop as estimates (top sign-off,
note of ``power``).

Not measured
------------

.. note::

   **Not measured** (placeholder for later runs): power at the SS and FF corners; glitch power
   (the activity comes from a simulation without cell delays); peak and dynamic current and
   dynamic drop; current density on the grid (sign-off does not judge it); the power of the
   production memories; power while idle or held in reset.

Power grid and the chip's connection
------------------------------------

The block has one supply domain, with nets VDD and VSS. The M8/M9 mesh covers the whole die
(``flow/surat_msm/pdn.tcl``; final DEF):

* M8 runs horizontally and M9 vertically. Straps are 1.6 um wide, with 1.1 um between the VDD and
  VSS strap of a pair and one pair every 5.4 um.
* M9: VDD straps at x = 7.78 + 5.4 k um (76 straps, to 412.78 um) and VSS straps at
  x = 5.08 + 5.4 k um (77 straps, to 415.48 um). Each runs the die's full height.
* M8: VDD straps at y = 7.78 + 5.4 k um and VSS straps at y = 5.08 + 5.4 k um, with narrower
  pieces at the die's edges.
* Below the mesh: M7 straps at 5.4 um a pair onto the tiles' M6 supply pins. M5 and M6 straps
  cover the top's cells, and denser M5/M6 straps cover each register file and the queue RAM
  (Surat-MSM physical implementation, section Top).

The chip must feed the block from above through its M9 straps. Feeds must be at least as dense and
as evenly spread as the bump pattern of the analysis (below). That pattern places a feed of each
rail every 43.2 um, staggered, and each feed joins every M9 strap of its net that lies under it.
The analysis took the supply at those points as ideal, and the 1.4% share was shown for that
pattern only. Any drop in the package, the bumps or the chip's grid above M9 is outside the
block's share.

Static drop
-----------

The static drop per rail is limited to 2%, split between the levels: 0.6% inside a tile and 1.4%
at the top (Surat-MSM specification, section 8). The drop was analysed at the workload's power, at
the typical corner (0.7 V):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - VDD
     - VSS
     - source
   * - tile (limit 0.6%)
     - 0.425% (2.98 mV), the worse rail
     - within the same figure
     - tile sign-off, full report; fed over its M6 pins
   * - top (limit 1.4%)
     - 0.892% (6.24 mV)
     - 0.698% (4.88 mV)
     - top sign-off; each tile draws its own run's power

The top's worst points are in the spine: VDD at ``u_bank6.u_mem.u_set1`` (289.7, 167.6) um and VSS
at ``clkload35`` (274.6, 160.9) um (top sign-off). The two levels were not analysed together. The
sum of the worst figures is 1.32% on VDD. In the build of commit b383095 the top's VDD drop was
1.80%; the grid that halved it is in the Surat-MSM physical implementation, section Power grid.

Bump pattern of the analysis
----------------------------

The pattern comes from ``flow/lib/bumps.py`` and the bump file:

* Square pads of 16 um. Each rail's pads are 43.2 um apart in x and y. The VDD array is centred
  on the die, and the VSS array is offset by half a pitch (21.6 um) in both directions.
* VDD: 70 pads in 10 columns (x = 13.18 + 43.2 k um) and 7 rows (y = 9.45 + 43.2 k um).
  VSS: 54 pads in 9 columns (x = 37.48 + 43.2 k um) and 6 rows (y = 31.05 + 43.2 k um). Each column
  lies on the nearest M9 strap of its net.
* Each pad joins the three M9 straps of its net under it, with three feed points on each. That
  gives 630 feed points for VDD and 486 for VSS, the counts that sign-off's ``ir`` check
  reports (top sign-off).
* The pad pitch stands for the package's bump pitch (``flow/lib/bumps.py``). It does not follow
  the strap pitch.

Scan
====

Full scan with muxed-D scan flip-flops (``SDFH*``, output ``QN`` only, so that a chain of odd
length inverts). The tiles' chains pass to top ports one to one (Surat-MSM specification,
section 5):

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - chains (``scan_in[n]`` to ``scan_out[n]``)
     - clock
     - length
     - inverts
     - count
   * - n = 2t, chain 0 of ``u_tile<t>``
     - ``clk``
     - 1,293
     - yes
     - 8
   * - n = 2t + 1, chain 1 of ``u_tile<t>``
     - ``clk``
     - 1,294
     - no
     - 8
   * - n = 16, 17, the top's
     - ``clk``
     - 1,418 each
     - no
     - 2
   * - n = 18, the top's
     - ``apb_pclk``
     - 125
     - yes
     - 1

The chains hold 23,657 scan flip-flops: 2,587 per tile and 2,961 in the top. The lengths are
those of the flow's chain tables (``scan_chains.txt`` of both levels) and agree with the trace
(scan flush). The longest chain needs 1,418 shift cycles, which is 14.2 us at 100 MHz. All 19
chains passed the flush on the final netlists (scan flush). The reset synchronisers' flip-flops
are outside the chains. No chain mixes clock domains.

* Ports: ``scan_en``, ``scan_in[18:0]`` and ``scan_out[18:0]`` on the south edge on M5 (see Pins).
  ``scan_en`` drives the SE pin of every scan flip-flop and the test enable of every clock gate,
  in the top and in the tiles.
* Shift timing (``constraints/surat_msm.scan_shift.sdc``): both clocks at 10 ns (100 MHz), in one
  family, with ``scan_en`` held at 1 by case analysis and 5 ns outside on every timed port. The
  worst setup slack in shift is +762.0 ps at SS and the worst hold slack +8.1 ps at FF (top
  sign-off, ``report.json``). Flat timing in shift passes too: setup +762.0 ps at SS, hold
  +8.07 ps at FF (flat timing).
* ``scan_en`` itself: sign-off holds it constant in both modes (0 in ``func``, 1 in
  ``scan_shift``), so sign-off times no path from it. The flow times it with 471.5 ps outside and
  ten ``clk`` periods for setup (9,430 ps, under one 10 ns shift period), with hold at the launch
  edge (``MSM_SCAN_FREE`` in ``constraints/surat_msm.func.sdc``). The tester must change
  ``scan_en`` only between shift and capture, and must allow one whole shift period (10 ns)
  before the next active clock edge. The final stage met all paths with ``scan_en`` free (setup
  +12.9 ps, hold +5.4 ps at SS; final stage). That report does not list the ``scan_en`` paths'
  own slack: **not measured** separately.
* Not covered: capture, ATPG and any fault-coverage figure (**not measured**), and memory test
  (the block has no memory test logic) (Surat-MSM scan chain flush test, section What is not
  covered).

SRAM models
===========

The block contains 16 ``fakeregfile_64x64`` (two per bank; 64 words of 64 bits, one read and one
write port, both on ``clk``, bit write mask; 8.36 x 28 um) and one ``fakeram_256x128`` (queue;
256 words of 128 bits, single port; 16.72 x 84 um). All are the ASAP7 kit's example memories
(Surat-MSM specification, section 4).

* Timing: the kit's Liberty views are typical only. The SDC derates their cell delays by 10%
  early and late, against 5% elsewhere. Every path through them is an estimate (top sign-off, note
  of ``slack``; flat timing). Their inputs need 50 ps of hold.
* Power and drop: from the typical view and the configured additions (see Power), which are
  estimates as well.
* Layout: the kit has no GDS for them. In the final GDS they are empty cells, and DRC and LVS take
  them as their LEF pins (top sign-off, notes of ``drc`` and ``lvs``). Their supply pins are M4
  strips across the full width, and the top's grid lands M5 straps on them.
* Models: the kit's Verilog model of the register file has wrong ports, so simulation, sign-off's
  bench and the scan flush use the project's models in ``tb/models/``.

What the production memories must provide:

* Register file: **read data held stable while no read is issued**, until the next read of that
  memory (``rtl/top/msm_bank_mem.sv``). The bank's read-data registers run on the stall-gated clock
  and capture the right word after a stall only because of this (Surat-MSM design review table,
  first review, case 1; Surat-MSM interface specification, tile timing contract). A read at the
  edge that writes the same word returns the old word in the project's model, and the bank
  controller's forwarding supplies the in-flight sum there (Surat-MSM specification, section 4).
  The memory also needs a write mask on at least each 32-bit half. Every pass write stores the
  charge half only.
* Queue RAM: its read data are used only in the cycle after a read, so the wrapper needs no
  holding (``tb/models/fakeram_256x128.sv``).
* Both: pins, footprint and supply strips as above, or the top's floorplan and grid must be
  rebuilt. Timing, power and drop must be analysed again with the production views at every
  corner.

What sign-off covered
=====================

Both levels have SIGNOFF PASS: the top with 28 checks passed and the tile with 26 (top sign-off; tile
sign-off). Sign-off's notes state what each check left out:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - check
     - left out or estimated (sign-off's notes)
     - run
   * - ``drc``
     - Sampled windows of 10 um: 236 of the top's 1,176 and 36 of the tile's 81. 347,511
       markers (top) and 11,254 (tile) lie in rules that stock blocks also break, and are not
       judged. The SRAMs are black boxes.
     - top sign-off; tile sign-off
   * - ``lvs``
     - ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
       device was extracted. The SRAMs were taken as their LEF pins. At the top, ``msm_tile`` was
       traced to its pins and not checked inside; the tile's own run traced it.
     - top sign-off; tile sign-off
   * - ``slack``
     - The top is timed with ``msm_tile`` by its Liberty views, not flat. Paths through the
       SRAMs are estimates.
     - top sign-off
   * - ``power``, ``ir``
     - Glitch power is left out. Each tile counts with its own run's 11.9 mW. SRAM power is only
       what Liberty and the configuration state. The drop is static, with ideal supplies at the
       bump points. Current density is not judged.
     - top sign-off; tile sign-off
   * - ``equiv``, ``rtl``
     - Compared only with ``scan_en`` = 0. The ``scan_out`` ports were not compared (the scan
       flush covers the chains).
     - top sign-off; tile sign-off
   * - ``crossings``
     - Structure only. Mode ``scan_shift`` was not searched. An input that the SDC times
       against a clock is taken as synchronous.
     - top sign-off
   * - ``corners``
     - One set of RC rules serves the slow and the fast corner.
     - top sign-off; tile sign-off
   * - ``electrical``
     - Fanout is limited by neither Liberty nor the SDC.
     - top sign-off; tile sign-off
   * - ``routing``
     - Nets with a non-default rule were held to the LEF's spacing, not to that rule's.
     - top sign-off; tile sign-off
   * - ``antenna``
     - N/A: the kit has no antenna rules.
     - top sign-off; tile sign-off
   * - ``levels``
     - Flat timing, the tile's Liberty against its layout, and the match of the two levels'
       budgets are not judged ('signoff help levels').
     - top sign-off

The project's own analyses cover part of that gap:

* Flat timing: every figure passes in both modes at SS and FF: setup +11.68 ps and hold
  +11.02 ps at SS, hold +8.07 ps at FF, skew 66.09 ps and insertion 513.54 ps at SS, stall and
  broadcast nets positive (flat timing). Coupling capacitance is taken as grounded there, with no crosstalk analysis (Flat
  timing across the hierarchy, section Limits).
* Keep-out, channels (11.61 um, limit 12 um), tile utilisation (59.47%) and SLVT share (top
  3.81%, tile 1.24%): all pass (own checks).
* Scan chains: 19 of 19 traced and flushed (scan flush).

Hand-off files
==============

The Surat-MSM hand-off views document lists the files handed to the chip. This document lists
none.
