==========================
Surat-MSM: interface
==========================

This document specifies what is seen at the ports and registers of ``surat_msm`` (the top) and
``msm_tile`` (the stencil tile), fully enough to verify from. Where two requests can meet on one
address or resource, it gives the outcome, or says that the order is free. It refines the
Surat-MSM architecture plan and wins where it is more precise. Numbers in bit ranges are inclusive.

.. contents::
   :local:

Conventions
===========

* ``clk`` is the core clock (943 ps in mode ``func``); ``apb_pclk`` is the APB clock (10 ns),
  asynchronous to ``clk``. In mode ``scan_shift`` both run at 10 ns.
* A valid/ready transfer takes place at a rising edge of ``clk`` at which valid and ready are both
  high. A source holds valid and data until the transfer. ``*_ready`` may depend on nothing but
  registers (no combinational path from any input to any output of the top).
* *Enabled cycle*: a ``clk`` cycle in which the registered stall (below) is low. Pipeline timing
  inside the block is counted in enabled cycles.
* ``LANES`` is the parameter of package ``msm_pkg`` (3 to 6). ``N_INT = ceil(48 / LANES)`` is the
  interpolation interval (8, 10, 12, 16 for 6, 5, 4, 3 lanes); ``N_ANT = 8`` is the anterpolation
  interval.
* From the rise of ``rst_n`` until the core has left reset, the ``clk`` period must be at most 0.9
  times the ``apb_pclk`` period.

Top ports (``surat_msm``)
=========================

================  =====  =========  ===================================================================
port              dir    width      meaning
================  =====  =========  ===================================================================
clk               in     1          core clock
rst_n             in     1          core reset, active low (see Resets)
part_valid        in     1          particle stream valid
part_ready        out    1          particle stream ready (registered)
part_data         in     128        particle word (format below)
apb_pclk          in     1          APB clock
apb_presetn       in     1          APB reset, active low (see Resets)
apb_psel          in     1          APB4 select
apb_penable       in     1          APB4 enable
apb_pwrite        in     1          APB4 write
apb_paddr         in     12         APB4 byte address
apb_pwdata        in     32         APB4 write data
apb_pstrb         in     4          APB4 write strobes
apb_pprot         in     3          APB4 protection; ignored
apb_prdata        out    32         APB4 read data
apb_pready        out    1          APB4 ready
apb_pslverr       out    1          APB4 error
grid_ld_valid     in     1          grid load stream valid
grid_ld_ready     out    1          grid load stream ready (registered)
grid_ld_data      in     64         grid load word (bank word format)
grid_dr_valid     out    1          grid drain stream valid (registered)
grid_dr_ready     in     1          grid drain stream ready
grid_dr_data      out    64         grid drain word (bank word format)
res_valid         out    1          result stream valid (registered)
res_ready         in     1          result stream ready
res_data          out    64         result beat (format below)
scan_en           in     1          scan shift enable (0 in mode ``func``)
scan_in           in     19         scan chain inputs
scan_out          out    19         scan chain outputs
================  =====  =========  ===================================================================

Scan chains: ``scan_in[2t+c]`` / ``scan_out[2t+c]`` are chain ``c`` (0 or 1) of tile ``u_tile<t>``
(t = 0..7), wired one to one; ``[17:16]`` are the top's two ``clk`` chains; ``[18]`` is the top's
``apb_pclk`` chain. Until the chains are stitched, ``scan_out`` is tied low in the RTL and
``scan_in`` is unread.

Data formats
============

Particle word (``part_data``)
-----------------------------

========  ==========  ===========================================================
bits      field       meaning
========  ==========  ===========================================================
[2:0]     cx          cell x within the block (0..7)
[5:3]     cy          cell y
[8:6]     cz          cell z
[24:9]    tx          offset x, unsigned 0.16 (t = tx / 65536)
[40:25]   ty          offset y
[56:41]   tz          offset z
[72:57]   q           charge, signed 16
[96:73]   tag         24-bit tag, returned with the results
[127:97]  reserved    ignored
========  ==========  ===========================================================

The stencil of a particle in cell c covers grid points c-1 .. c+2 in each dimension. Binning
upstream sends only particles whose stencil lies inside the block (1 <= cx, cy, cz <= 5). For a
particle outside that range the block's behaviour is unspecified except that it does not hang:
each result and grid word it produces is some value, and the pass completes.

Grid, banks and words
---------------------

* Grid point ``n = x + 8 y + 64 z`` (block coordinates 0..7).
* Each macro set ``s`` (0 or 1) keeps its own copy ``org[s] = (ox, oy, oz)`` of the low bits of
  ``ORIGIN``, captured when a LOAD of that set is accepted.
* Bank ``b(x, y, z) = ((x ^ ox) & 1) + 2 ((y ^ oy) & 1) + 4 ((z ^ oz) & 1)``; word address
  ``a(x, y, z) = (x >> 1) + 4 (y >> 1) + 16 (z >> 1)`` (0..63). Tile ``t`` owns bank ``t``.
* Bank word, 64 bits: ``[31:0]`` charge, ``[63:32]`` potential; both signed 32, wrapping.
* ``grid_ld_data`` and ``grid_dr_data`` carry one bank word per transfer, points in grid order
  ``n = 0 .. 511``.
* A load or a drain moves one word per ``clk`` cycle while its stream allows it (a load behind a
  drain also as the overlap rule lets it).
* Tile parity: ``cfg_parity`` of tile ``t`` is ``{t[2] ^ oz, t[1] ^ oy, t[0] ^ ox}`` of the active
  set: bit d is the coordinate parity (coordinate & 1) of the points that tile handles in dimension
  d (bit 0 = x, 1 = y, 2 = z).

Numerics (bit-exact)
--------------------

All quantities are integers. ``>>`` is an arithmetic shift (floor division by a power of two, i.e.
truncation toward minus infinity). Weights are signed 2.16 (18 bits, value / 65536).

Basis. For a variable ``S`` in 0..65536 (``S / 65536`` in [0, 1]):

.. code-block:: text

   R   = 65536 - S
   SS  = (S * S) >> 16
   RR  = (R * R) >> 16
   SR  = (S * R) >> 16
   A   = (-(S * RR)) >> 17                              # -0.5 s r^2
   B   = (R * (65536 + S - ((3 * SS) >> 1))) >> 16      # r (1 + s - 1.5 s^2)
   dA  = SR + ((-RR) >> 1)                              # s r - 0.5 r^2
   dB  = (S * (((9 * S) >> 1) - 327680)) >> 16          # s (4.5 s - 5)

For an offset ``T`` (0..65535) let ``U = 65536 - T``. The weight and its derivative (d/dt, in grid
units) at stencil position ``j`` (grid coordinate ``c + j``):

====  ==========  ===========
j     w_j         dw_j
====  ==========  ===========
-1    A(T)        dA(T)
0     B(T)        dB(T)
1     B(U)        -dB(U)
2     A(U)        -dA(U)
====  ==========  ===========

Weight former and lanes, for a point with per-dimension weights (wx, dwx), (wy, dwy), (wz, dwz):

.. code-block:: text

   wxy = (wx * wy) >> 16        dxy = (dwx * wy) >> 16       xdy = (wx * dwy) >> 16
   W   = (wxy * wz) >> 16       Gz  = (wxy * dwz) >> 16
   Gx  = (dxy * wz) >> 16       Gy  = (xdy * wz) >> 16                 # lane products
   phi_pt = (p * W) >> 16       gx_pt = (p * Gx) >> 16                 # lane products
   gy_pt  = (p * Gy) >> 16      gz_pt = (p * Gz) >> 16                 # lane products
   qW     = (q * W) >> 16                                              # anterpolation lane product

``p`` is the point's potential (signed 32), ``q`` the particle's charge (signed 16).

* Anterpolation: for each of the 64 stencil points, the bank word's charge half becomes
  ``(charge + qW) mod 2^32`` (signed). Potential halves are never written by a pass.
* Interpolation: four sums over the 64 stencil points, each modulo 2^48 (signed 48):
  ``phi = sum phi_pt``, ``dphi/dx = sum gx_pt``, ``dphi/dy = sum gy_pt``, ``dphi/dz = sum gz_pt``.
  Each tile sums its 8 points (modulo 2^48) and the top adds the eight partial sums (modulo 2^48).
  Because all sums wrap, the result does not depend on the order of addition.

Result beat (``res_data``)
--------------------------

Interpolation returns four beats per particle, in particle order, beat k = 0, 1, 2, 3 carrying
phi, dphi/dx, dphi/dy, dphi/dz.

========  ==================================================================
bits      field
========  ==================================================================
[47:0]    the sum, signed 48
[55:48]   tag byte: ``tag[8k+7:8k]`` for k = 0, 1, 2; zero for k = 3
[57:56]   beat index k
[58]      last (1 for k = 3)
[63:59]   zero
========  ==================================================================

Anterpolation returns no results.

APB registers
=============

APB4 slave on ``apb_pclk``. Byte addresses; ``apb_paddr[1:0]`` must be 0. Registers not listed,
or an address with ``apb_paddr[1:0] != 0``, answer with PSLVERR (read data 0, no effect).
Writes honour ``apb_pstrb`` byte by byte for PASS, COUNT, ORIGIN and STATUS. Read data is 0 in
bits not listed.

=======  ============  ======  ===============================================================
offset   name          access  fields
=======  ============  ======  ===============================================================
0x000    PASS          RW      [0] pass: 0 anterpolation, 1 interpolation. Reset 0.
0x004    COUNT         RW      [15:0] particles in the next pass. Reset 0.
0x008    ORIGIN        RW      [7:0] origin x, [15:8] origin y, [23:16] origin z (block origin in
                               grid coordinates, modulo 256; only bits 0, 8, 16 are used).
                               Reset 0.
0x00C    CTRL          W       [0] START, [1] SWAP, [2] LOAD, [3] DRAIN (commands; see below).
                               Bits [31:4] of a write are ignored. Reads return 0 with OKAY.
0x010    STATUS        R/W1C   [0] busy (a pass runs), [1] done (sticky, W1C), [2] loading,
                               [3] draining, [4] active set, [5] set 0 valid, [6] set 1 valid,
                               [8] refused (sticky, W1C), [9] core in reset.
0x014    PASS_CYCLES   R       clk cycles of the current or last pass (see Cycle counters)
0x018    STALL_CYCLES  R       stalled clk cycles of the current or last pass
0x01C    INFO          R       [3:0] LANES
=======  ============  ======  ===============================================================

Writes to PASS_CYCLES, STALL_CYCLES and INFO answer with PSLVERR and have no effect.
PASS, COUNT and ORIGIN may be written at any time; the core takes PASS and COUNT when a START is
accepted and ORIGIN when a LOAD is accepted, so a later write affects only later commands.
STATUS bits 0, 2 to 6 and 9 are synchronised copies of core state: a read shows them as the core
held them two ``apb_pclk`` cycles (plus up to two ``clk`` cycles) before the edge that samples its
setup phase. ``done`` is set when a pass completes (each completion is carried as a toggle, so a
short pass is never missed) and ``refused`` when a command write completes with PSLVERR because it
was refused or because the core was in reset. A completion that arrives in the ``apb_pclk`` cycle
of a W1C of done leaves done set.

Access timing: an access to PASS, COUNT, ORIGIN, STATUS, INFO, an unmapped address, a CTRL read,
a CTRL write with no command bit (or ``apb_pstrb[0] = 0``), or a write to PASS_CYCLES or
STALL_CYCLES completes in its first access cycle (``apb_pready`` high with ``apb_penable``). A CTRL
write with a command, and a read of PASS_CYCLES or STALL_CYCLES, waits (``apb_pready`` low) for the
crossing handshake and then completes; it never waits for a pass, a load or a drain to finish. It
completes within 10 ``apb_pclk`` cycles plus 10 ``clk`` cycles of the edge that samples its setup
phase. The first access after an APB reset may take one wait cycle (Resets).

Commands
--------

A CTRL write carries one command, or LOAD and DRAIN together. The core checks it when it receives
it; the write completes OKAY if the core accepted it and with PSLVERR (no effect) if it refused it.

=========  ===========================================================================================
command    accepted when ... (otherwise refused)                  effect
=========  ===========================================================================================
START      no pass runs and the active set is valid               captures PASS and COUNT; clears the
                                                                  cycle counters; the pass runs on the
                                                                  active set (below)
SWAP       no pass, load or drain runs                            exchanges active and idle set
LOAD       no load runs                                           captures ORIGIN's low bits into the
                                                                  idle set's origin copy, marks the
                                                                  idle set invalid, loads 512 words;
                                                                  the set becomes valid when the last
                                                                  word is written
DRAIN      no drain and no load runs, and the idle set is valid   drains 512 words of the idle set;
                                                                  the set stays valid and unchanged
LOAD+      both of the above hold                                 the drain starts first, with the idle
DRAIN                                                             set's origin copy as it was; the load
                                                                  then runs behind it (overlap rule)
=========  ===========================================================================================

Any other combination of command bits is refused. A CTRL write with no command bit, or with
``apb_pstrb[0]`` = 0, is no command: it completes OKAY and has no effect. A load runs until its
last word is written, a drain until its last word has left on ``grid_dr_*``. After a core reset
both sets are invalid and set 0 is active, so the first commands must be LOAD (into set 1), SWAP,
LOAD (into set 0) as needed.

A pass: the core takes COUNT particles from the queue, in order, one every ``N_ANT`` (anterpolation)
or ``N_INT`` (interpolation) enabled cycles. A pass with COUNT = 0 completes at once. Particles
beyond COUNT stay in the queue for the next pass. Particles may be written into the queue at any
time, also between passes. The pass completes (busy falls, done rises) once every particle's last
bank write has been performed (anterpolation) or its last result beat has left on ``res_*``
(interpolation).

Overlap rule (a LOAD behind a DRAIN of the idle set): the load of grid point m waits until the
drain has read the same physical word, whose drain index is m with its x, y, z low bits flipped
where the load's and the drain's origin parities differ.

Meeting cases:

* One bank word hit on consecutive enabled cycles (anterpolation): every product is added; the
  read-modify-write forwards in-flight sums, so the outcome equals the sequential sum.
* A load and a drain of one set: as the overlap rule; the drain always returns the words as they
  were before the load.
* START, SWAP, LOAD or DRAIN while a pass, load or drain runs: as the table (a LOAD during a pass
  or a drain is accepted; a DRAIN during a pass is accepted; everything else that conflicts is
  refused).
* Queue full: ``part_ready`` is low; nothing is lost. With no pass running, ``part_ready`` takes
  257 particles (256 in the queue, one in the ingress register). Queue empty while particles of a
  pass remain: the stall rises and the pipeline waits. The particles already taken wait too, so a
  source must send all COUNT particles of a pass without waiting for their results.
* Result back-pressure: ``res_ready`` low fills the egress buffer; the stall rises before it can
  overflow; no result is lost or repeated.
* ``grid_dr_ready`` low holds the drain; ``grid_ld_valid`` low holds the load. Neither is affected
  by the stall, and neither affects a pass.

Cycle counters
--------------

PASS_CYCLES and STALL_CYCLES count in the ``clk`` domain and are not gated by the stall. START
clears both; while a pass runs, PASS_CYCLES counts every ``clk`` cycle and STALL_CYCLES every
cycle in which the registered stall is high. They hold their values after the pass and wrap at
2^32. A read takes a snapshot through the crossing handshake: the value returned is the count when
the core answered the request. For a pass with the same particles, PASS_CYCLES minus STALL_CYCLES
does not depend on the stall.

Stall
-----

One register in the top, on the free-running clock: high in cycle c+1 when, in cycle c, the egress
buffer is at its threshold while ``res_ready`` is low, or particles of the running pass remain, a
particle is due and the queue is empty. While it is high, every pipeline register of the top and of
all tiles holds, and no pipeline macro access (bank read or write, queue read) is issued. The
ingress, queue writes, egress buffer reads, grid ports, APB block, cycle counters and the stall
register are not stalled. The egress buffer takes nothing while the stall is high.

Resets
======

* ``rst_n`` (core): passes through an asynchronous-assert, synchronous-release synchroniser on
  ``clk`` (two flip-flops with asynchronous reset), then through two plain flip-flops. Only that
  last output is used, for every synchronous reset, every macro enable and the gating of
  ``part_ready``, ``grid_ld_ready``, ``res_valid`` and ``grid_dr_valid``; so the ports and the
  logic enter reset at the same ``clk`` edge, the second rising edge after ``rst_n`` falls (with
  the synchroniser in reset at once), and no port completes a transfer from that edge on until the
  logic has left reset. A transfer at the first or second edge after ``rst_n`` falls is still
  taken as a normal transfer.
* A core reset alone clears the pipeline, the queue pointers (queued particles are lost), the stall,
  pass control, both set valid flags (set 0 becomes active), the origin copies, the grid ports,
  the counters and the core side of the crossing. SRAM contents are kept (no macro write is issued
  from the edge at which the reset takes effect).
* ``apb_presetn`` (APB): the same synchroniser form on ``apb_pclk``. An APB reset alone returns the
  APB registers to their reset values and restarts the handshake; a running pass, load or drain
  goes on. A command whose request was raised before the APB reset is either run with its data as
  written or not run at all (the command data are held in registers without reset that change only
  while request and acknowledge are both low); STATUS shows which.
* The APB domain keeps its own synchronised copy of the core reset (STATUS[9]). A CTRL write with a
  command, or a counter read, while that copy shows the core in reset completes with PSLVERR (read
  data 0) without a request. If the copy rises while such an access waits for its acknowledge, the
  access completes with PSLVERR (read data 0). After its reset the core answers a request that it
  finds already raised as refused and runs nothing; it runs no request until it has seen that copy
  show the reset and then the request low, so a command whose write completes with PSLVERR never
  runs after the reset. This holds for every ``rst_n`` pulse that clears the first flip-flops of the
  two synchronisers, however short. From the rise of ``rst_n`` until the core has left reset, the
  ``clk`` period must be at most 0.9 times the ``apb_pclk`` period.
* The first access after either reset ends is served normally. The APB logic leaves its reset up to
  four ``apb_pclk`` edges after ``apb_presetn`` rises; an access that starts before that is served
  as after the reset (it reads reset values and its write is kept), a local access in its first
  access cycle if ``apb_presetn`` was low at two or more rising edges of ``apb_pclk`` and after one
  wait cycle if at one, an access that needs the core once the APB logic has left reset.
  ``apb_presetn`` must be low at one rising edge of ``apb_pclk`` at least (two at power-up). The
  setup phase of an access is sampled at the second rising edge of ``apb_pclk`` after
  ``apb_presetn`` rises at the earliest.

Tile ports (``msm_tile``)
=========================

All signal pins lie on the tile's spine-facing edge. Every input but ``stall`` goes straight to a
register; every output comes straight from a register.

==============  ====  =====  =============================================================================
port            dir   width  meaning
==============  ====  =====  =============================================================================
clk             in    1      core clock
rst_sync_n      in    1      synchronous reset from the top (registered once inside the tile)
stall           in    1      registered stall from the top; gates the tile's clock (stall gate)
op_valid        in    1      a particle is broadcast this cycle
op_pass         in    1      0 anterpolation, 1 interpolation (constant during a pass)
op_cell         in    9      {cz, cy, cx}
op_off          in    48     {tz, ty, tx}
op_charge       in    16     q
cfg_parity      in    3      this tile's coordinate parities {z, y, x} (constant during a pass)
rd_valid        out   1      potential read request (interpolation)
rd_addr         out   6      its bank word address
rd_data         in    32     potential returned by the top
acc_valid       out   1      charge product (anterpolation)
acc_addr        out   6      its bank word address
acc_data        out   32     qW, sign-extended to 32 bits
psum_valid      out   1      a partial-sum beat
psum_data       out   48     the beat: tile's sum of phi, dphi/dx, dphi/dy, dphi/dz in beat order
scan_en         in    1      scan shift enable
scan_in         in    2      scan chain inputs
scan_out        out   2      scan chain outputs (tied low until stitched)
==============  ====  =====  =============================================================================

Tile timing contract (all in enabled cycles):

* The top presents the particles of a pass on ``op_*`` exactly ``N_ANT`` or ``N_INT`` enabled cycles
  apart (one cycle of ``op_valid`` each); the first particle of a pass comes at least 64 cycles after
  the previous pass's last particle.
* Read latency: if the tile's output register shows ``rd_valid`` and ``rd_addr = A`` in enabled cycle
  e, the top drives ``rd_data`` with the potential of word A of the tile's bank (active set) in
  enabled cycle e + 2, for the tile's input register to capture at the end of e + 2.
* ``acc_*``: one cycle of ``acc_valid`` per stencil point; the top adds ``acc_data`` into the
  charge half of word ``acc_addr`` of the tile's bank (active set).
* ``psum_*``: four consecutive cycles of ``psum_valid`` per particle, beat 0 first. All eight tiles
  show their beats in the same cycles; the top adds the eight ``psum_data`` of each beat.
* Point order within a tile: points i = 0..7 with ``i = 2 j + k``, pair ``j = xi + 2 yi`` over the
  tile's lower (0) and upper (1) position in x and y, and ``k`` the lower or upper position in z (the
  two z points of an (x, y) pair are adjacent). The lower position in a dimension is ``c - 1`` if
  ``(c - 1) & 1`` equals the tile's parity in that dimension, else ``c``; the upper one is the lower
  plus 2.
* The top's bank wrapper keeps its read data stable while no read is issued, so a stalled read-data
  register still captures the right word after the stall.
