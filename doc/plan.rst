=============================
Surat-MSM: specification
=============================

Surat-MSM anterpolates particle charges onto an 8 x 8 x 8 finest-level grid block and interpolates
the potential and its gradient back to the particles, for the multilevel summation method of a
molecular dynamics accelerator. It is hardened in ASAP7 at 943 ps (SS, 0.63 V, 100 C) as eight
identical stencil tiles (``msm_tile``) under a top (``surat_msm``). This specification refines the
Surat-MSM architecture plan; what is seen at the ports and registers is specified in
:doc:`interface`, which is part of this specification.

.. contents::
   :local:

1. Function
===========

Particles arrive on a 128-bit valid/ready stream (cell, three 0.16 offsets, charge, tag) into a
256-entry queue and are broadcast to all eight tiles. The grid block is interleaved over eight banks
by coordinate parity; every 4 x 4 x 4 stencil touches each bank at eight points, and tile t owns
bank t. Each bank is a pair of 64 x 64 two-port macros, one per set; the active set serves passes,
the idle set the grid ports.

* Anterpolation pass: each tile forms the eight weights W of its bank's points and returns
  ``qW``; the top adds it into the bank word's charge half by a read-modify-write with forwarding.
* Interpolation pass: each tile reads the eight potentials of its points, forms the weight and the
  three gradient weights, and sums four products per point into four 48-bit partial sums; the top
  adds the eight partial sums and returns four result beats per particle.
* Grid load and drain: 512 bank words in grid order, into or out of the idle set.

Formats, mapping, numerics and registers: :doc:`interface`.

2. Fixed-point evaluation order
===============================

The order is normative (:doc:`interface`, Numerics) and the Python model ``model/msm_model.py``
implements it. In short, per dimension the tile evaluates the C1 cubic nodal basis

.. code-block:: text

   Phi(s) = (1 - |s|)(1 + |s| - 1.5 s^2)      for |s| <= 1
          = -0.5 (|s| - 1)(2 - |s|)^2          for 1 <= |s| <= 2

at the stencil distances 1 + t, t, 1 - t, 2 - t, written through two polynomials of one variable
s in [0, 1] (r = 1 - s): ``A(s) = -0.5 s r^2`` (outer points) and ``B(s) = r (1 + s - 1.5 s^2)``
(inner points), with ``w_-1 = A(t)``, ``w_0 = B(t)``, ``w_1 = B(1 - t)``, ``w_2 = A(1 - t)`` and
their derivatives. Every product truncates toward minus infinity to 2.16, or to an integer against
charge or potential. Weights are formed x, then y, then z: ``wxy = wx wy``, ``dxy = dwx wy``,
``xdy = wx dwy``; ``W = wxy wz``, ``Gz = wxy dwz``; the lanes form ``Gx = dxy wz`` and
``Gy = xdy wz`` and then the four products against the potential. Grid sums wrap at 32 bits and
result sums at 48, so any order of addition gives the same result.

Ranges: ``|w| <= 1``, the largest derivative is about 1.389 (at t = 5/9), and all weights and
gradient weights fit signed 2.16. A product against a 32-bit potential fits 34 bits; a tile's eight
points and the top's eight tiles sum below 2^41 in magnitude, but the sums are defined modulo 2^48.

3. Units and pipeline
=====================

3.1 Tile (``msm_tile``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - operand register
     - captures ``op_*`` when ``op_valid``; all tiles load it in the same cycle
   * - stall gate
     - one clock gate at the tile's clock entry, enable = not ``stall``, test enable ``scan_en``;
       every pipeline register of the tile runs on its clock
   * - basis unit
     - per dimension the weights and derivatives of the tile's two stencil positions (lower,
       upper), from ``A``, ``B``, ``dA``, ``dB``
   * - point sequencer
     - the tile's eight points in the order of :doc:`interface` (tile timing contract), word
       address per point, potential reads in interpolation
   * - weight former
     - y stage ``wxy``, ``dxy``, ``xdy``; z stage ``W``, ``Gz`` (fixed multipliers)
   * - lane array
     - ``LANES`` pipelined signed 18 x 32 multipliers with truncation, static schedule (3.3); lanes
       a pass does not use are clock-gated
   * - accumulator
     - four 48-bit sums per particle, double-buffered, sent as four partial beats
   * - bank interface
     - ``rd_*`` (potential reads, two enabled cycles pin to pin), ``acc_*`` (charge products)

3.2 Top (``surat_msm``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ingress
     - registers ``part_*``; ``part_ready`` registered, low while the queue is full, when the queue
       port is taken by a read, or in core reset
   * - particle queue
     - 256 x 128 single-port SRAM (``fakeram_256x128``) behind a wrapper; reads have priority
   * - pass control
     - command acceptance and set state (active set, valid flags, origin copies), particle issue
       every ``N_ANT`` or ``N_INT`` enabled cycles, the stall register, pass completion
   * - broadcast
     - queue read data register, one operand register per tile column, all loaded in the same
       enabled cycle; ``cfg_parity`` per tile from the active set's origin copy
   * - bank controller x 8
     - two ``fakeregfile_64x64`` behind a wrapper; potential reads with a stall-gated read-data
       register; masked read-modify-write of the charge half with forwarding from the in-flight
       writes, closing from the registered read data through compare and 32-bit add to the write
       register in one cycle
   * - grid port
     - load and drain of the idle set in grid order, with the same-physical-word interlock when a
       load runs behind a drain
   * - combiner
     - adds the eight partial beats, 48-bit tree, pipelined
   * - egress
     - result beat format with the tag, skid buffer deep enough for the registered stall, ``res_*``
   * - APB block and crossing
     - APB4 registers on ``apb_pclk``; request/acknowledge handshake to the core with held data;
       synchronised status
   * - cycle counters
     - PASS_CYCLES and STALL_CYCLES on ``clk``, snapshot on read
   * - reset synchronisers
     - per domain, plus the APB domain's copy of the core reset (section 6)

3.3 Lane schedule
-----------------

Interpolation needs 48 lane products per particle: per point ``Gx``, ``Gy`` (the G products) and
``p W``, ``p Gz``, ``p Gx``, ``p Gy`` (the P products, which need the point's ``Gx``, ``Gy`` and
potential). The products are laid in eight groups of six slots per interval: group g holds the two
G products of point g and the four P products of point g - KP (for g < KP, of the previous
particle's last points). The interval has ``N_INT * LANES`` places; place q is issued in cycle
``floor(q / LANES)`` of the interval on lane ``q mod LANES``. A lane is pipelined over three
stages (operand select and Booth recoding, reduction to two rows, final add) and shows its product
two cycles after the issue cycle. KP is the least distance for which every P product of a point
comes at least three cycles after its G products and before the operation that overwrites one of
its operand registers: 3 at six lanes, 2 otherwise. The sequencer's tables are computed from
``LANES`` at elaboration and checked there (``rtl/tile/msm_tile_seq.sv``).

=======  ========  ==================================================================
LANES    N_INT     cycles of an interval
=======  ========  ==================================================================
6        8         one group per cycle
5        10        50 places; places 0 and 25 stay idle, the slots fill the others
4        12        two groups per three cycles
3        16        one group per two cycles
=======  ========  ==================================================================

Anterpolation issues one product per point (``q W``) on lane 0, one point per cycle, so its interval
is 8 cycles at every lane count; lanes 1 to LANES - 1 are clock-gated.

The lane count is 3 (``msm_pkg::LANES``): the first synthesis at six lanes gave 42,700 tile cells
(``runs/msm_tile/synth_lanes6.txt``), against a planned 24,000; three lanes come nearest (28,880
cells after the timing changes, ``runs/msm_tile/synth.txt``). The bench also passes at 4, 5 and 6
lanes (``tests/test_lanes.py``).

3.4 Stall
---------

One register at the top, on the free clock: high in cycle c + 1 when in cycle c the egress buffer is
at its threshold while ``res_ready`` is low, or particles of the running pass remain, a particle is
due and the queue is empty. It gates in the next cycle every pipeline register of the top and of all
eight tiles (through each level's stall gate) and every pipeline macro access. It cannot be
pipelined, since the forwarding of the read-modify-write would see half-stalled stencils. Not
stalled: ingress and queue writes, egress buffer reads, grid ports, APB block, crossing, cycle
counters and the stall register itself. Particles of a pass are issued exactly one interval apart in
enabled cycles, with no bubble inside a pass, so PASS_CYCLES minus STALL_CYCLES does not depend on
the stall.

3.5 Latency and throughput
--------------------------

Throughput: one particle per ``N_ANT = 8`` cycles in anterpolation and ``N_INT`` in interpolation
(8 at six lanes, 16 at three). Latency from a particle's queue read to its last result beat, without
stalls: at most 28 cycles plus ``N_INT`` (from the input handshake into an empty queue, 42 at three
lanes); the top takes 7 cycles of it (ingress, queue write and read, read data and column
registers, two combiner stages, egress) and the tile the rest (34 at three lanes, 26 at six). The
measured values are in the README, from the bench run ``workload``.

4. Memories
===========

* 16 x ``fakeregfile_64x64`` (8.36 x 28 um, two ports, write mask, signal pins on one long edge on
  M4, VDD and VSS as M4 strips across the full width), 1.2 mW each for the drop analysis. The kit's
  Verilog model has wrong ports; ``tb/models/fakeregfile_64x64.sv`` is the project's model: a read
  at the edge of a write to the same address returns the old word, which forwarding covers, and
  the read data stay stable while no read is issued.
* 1 x ``fakeram_256x128`` (16.72 x 84 um, single port), 0.8 mW.
* Macros stand unrotated (R0 or MY) with their pins facing their controller. Their typical-only
  Liberty gets a 10% derate. Their 50 ps hold needs room for buffers at every input.
* Integration note: the production memory behind the bank wrapper must keep its read data stable
  while no read is issued.

5. Clocks, clock gating and scan
================================

* ``clk`` (core) for the top, the tiles and all macros; ``apb_pclk`` for the APB block, asynchronous;
  crossings only through the handshake and synchronisers behind the ``msm_sync`` wrapper.
* Clock gates: ``msm_clkgate`` wraps the kit's ICG with its test enable on ``scan_en``. Each tile has
  one stall gate at its clock entry and one gate per lane below it; the top has one stall gate for
  its pipeline.
* Insertion delay at most 595 ps and skew at most 100 ps across all registers of the top and the
  eight tiles. The top's tree balances the tile clock pins with their internal latency from the
  tile's timing view.
* Full scan, muxed-D scan flops (``SDFH*``, QN only, so chains invert); two chains per tile, brought
  to top ports one to one; two top chains on ``clk`` and one on ``apb_pclk``; no chain mixes clock
  domains and none ends on a synchroniser's first stage. Shift at 100 MHz on both clocks.

6. Resets
=========

* Each domain has one synchroniser (``msm_reset_sync``): two flops with asynchronous clear
  (``DFFASRHQN*``, outside the scan chains), then two plain flops. Only the last output is used: for
  every synchronous reset, every macro enable and the gating of ``part_ready``, ``grid_ld_ready``,
  ``res_valid`` and ``grid_dr_valid``. Ports and logic enter reset at the same edge.
* A core reset alone clears the pipeline, queue pointers, stall, pass control (both sets invalid,
  set 0 active), the grid ports, counters and the core side of the crossing; SRAM contents are kept.
* An APB reset alone returns the APB registers to defaults and restarts the handshake; a running
  pass, load or drain completes. The crossing's command data sit in registers without reset that
  change only while request and acknowledge are both low.
* The APB domain keeps its own synchronised copy of the core reset: commands and counter reads that
  need the core complete with PSLVERR while it shows the core in reset or when it rises during
  their handshake.

7. Floorplan and clocking
=========================

* Tile: square, sized for 60% final utilization. Signal pins on the spine-facing edge in two groups
  that leave free the window under the keep-out. The stall gate stands at the clock entry next to
  the ``stall`` pin. Routing M1 to M6.
* Top: 3:2 rectangle; tiles in two rows of four, lower row R0 with pins up, upper row MX with pins
  down, plain vertical channels of at most 12 um; the horizontal spine between the rows holds the
  top logic and the 16 bank macros, each tile's pair next to it; the queue upright in a west column
  at the spine's height with ingress and APB logic beside the west pins. Particle and APB pins west,
  results east, grid ports north, clock, reset and scan south.
* Keep-out: 20 x 20 um centred at (0.6 W, 0.4 H): no cells and no wires on M1 to M7 inside it,
  supply straps included; the M8 and M9 straps cross it unbroken, with no via below M8 inside it.
* Clock: ``clk`` enters at the south edge in the middle channel and runs north to a root at the
  spine centre; a balanced trunk runs east and west along the spine, north of the keep-out, to the
  tile clock pins and the top's registers.
* The floorplan scripts (``flow/``) compute the outline from the synthesised tile; the figures in
  use are in the README.

8. Power grid
=============

* Tiles: M1/M2 rails, M5/M6 straps, supply pins on M6.
* Top: M5 straps across each bank macro onto its M4 strips, M7 straps onto the tiles' M6 pins, an
  M8/M9 mesh over the whole die fed at a bump pattern (``power.sources``).
* The 2% static drop per rail is shared: 0.6% inside a tile and 1.4% at the top. At the top each
  tile instance draws the power of its own workload analysis.
