==============================
Surat-MSM: design review table
==============================

The architecture plan was reviewed before design work by working concrete cases through it
(ordinary operation; limits, errors and mode changes; budgets). A second review of the plan and the
requirements added the cases R2-1 to R2-6. Each row gives the failing case in the project's terms,
its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME`` of ``tb_surat_msm``); the state of each covering run is in
the README's table of results.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - Bank reads every cycle: read of word a at edge k, of b at k+1, stall rising at k+1. A
       read-data register that captures regardless of the stall takes M[b] while the add stage is
       frozen; after the stall M[b] + q(a) is written to a (anterpolation) or point a is weighted
       with p(b) (interpolation).
     - high
     - The bank read-data registers run on the stall-gated clock; the bank wrapper keeps its read
       data stable while no read is issued (own macro model; required of the production memory in
       the integration notes); the egress buffer, which keeps running, takes nothing while the
       stall is high.
     - ``random_stall`` (bit-exact with the stall on at least 20% of cycles); ``stall_points``
       (the stall rising where the top's registered stall can rise: when a particle is due and
       when the egress holds a beat); the unit benches ``tests/unit/tile`` and
       ``tests/unit/bank`` (``make test-units``: the stall rising at each of the 8 points of a
       stencil, held 1 to 3 cycles, and on consecutive cycles, bit-exact)
   * - 2
     - Set 0 holds block X (origin 0,0,0); ORIGIN = (5,0,0) is written and block Y started on set 1
       while set 0 drains. With the bank taken from the live ORIGIN every x pair leaves swapped,
       and a load overlapping the drain guards the wrong word.
     - high
     - Each set captures the origin's low bits when its LOAD is accepted; passes, drains and the
       tiles' ``cfg_parity`` use that copy. A load behind a drain of the same set waits for the
       drain of the same physical word (drain index with the low bits flipped where the parities
       differ).
     - ``grid`` (odd origin, different origins in the two sets, LOAD+DRAIN in one write, LOAD
       during a drain); ``workload`` (passes with odd origins)
   * - 3
     - ``rst_n`` falls mid-cycle with ``part_valid`` and ``part_ready`` high; with synchronous
       resets only, ``part_ready`` stays high to the next edge and the source counts a transfer
       that the ingress drops in reset (likewise ``grid_ld_ready``, ``res_valid``,
       ``grid_dr_valid``); the APB side learnt of the core reset only after its synchronisers, so
       a CTRL write in that window completed OKAY.
     - high
     - Superseded in part by R2-1: the four handshake outputs are gated after their registers by
       the same delayed core reset that resets the logic, so no transfer is taken while the logic
       is in reset and none is dropped. The APB domain has its own synchronised copy of the core
       reset; a command or counter read while it shows the core in reset completes with PSLVERR.
     - ``core_reset`` (``rst_n`` falling mid-cycle with valid and ready high, transfers checked
       against the reset edge, an access in the first cycle after release)
   * - 4
     - CTRL.swap is acknowledged by the core; a core reset clears the core's handshake state before
       the APB side samples the acknowledge; after reset the core sees the request still high and
       swaps again. The outcome depended on where the reset fell.
     - high
     - After its reset the core answers a request that it finds already raised as refused and runs
       nothing; the APB side returns PSLVERR for a request outstanding when its copy of the core
       reset rises; a command write completes only with its acknowledge.
     - ``handshake_reset`` (core reset at each phase of a command handshake)
   * - 5
     - PASS_CYCLES and STALL_CYCLES kept in the APB domain could not show the stall share; core
       counters crossed bit by bit tear.
     - medium
     - Both count in the ``clk`` domain; an APB read takes a snapshot through the handshake.
     - ``random_stall`` (STALL_CYCLES read over APB; PASS_CYCLES minus STALL_CYCLES equal to the
       stall-free count)
   * - 6
     - The stall enters each tile unregistered and drives the clock gate at the tile's clock root,
       which is about 200 ps early; with 60% of the period outside, 40 to 100 ps were left for the
       pin-to-enable wire.
     - medium
     - The tile's budget for ``stall`` is 35% outside (330 ps) from a stall register at the spine
       centre; the stall gate stands at the tile's clock entry next to the ``stall`` pin.
     - tile timing of ``stall`` to the gate enable: sign-off ``slack`` of ``msm_tile`` passes on
       the routed tile; flat timing of the stall net at both corners: open (no flat run yet)
   * - 7
     - The bank macros' supply pins were assumed on the pin edge; the LEF has VDD and VSS as M4
       strips across the full width, so an edge-seeking grid leaves them unconnected.
     - low
     - The top's grid runs M5 straps across each bank macro onto its M4 strips.
     - sign-off ``grid`` and ``macros`` at the top (open: comes with the top's power grid run)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - R2-1
     - The core reset synchroniser's output falls mid-cycle and reaches the synchronous resets of
       scan flops and the macro enables inside their setup window: some write-address bits clear,
       others advance, and a write may hit a wrong SRAM word. ``part_ready`` falls inside the
       setup window of the neighbour.
     - high
     - The synchroniser's output passes through two more plain flops; only that output is used for
       synchronous resets, macro enables and port gating, so ports and logic enter reset on the
       same edge.
     - ``core_reset`` (transfers checked against the reset edge; grid contents kept)
   * - R2-2
     - The top's drop analysis sees the tiles as macros without current and can pass while the
       real drop exceeds 2%.
     - high
     - Each tile instance carries the power of its own sign-off run at the top (the sign-off tool
       adds a hardened block's own power by default); the run is checked to list a power figure for
       every tile instance.
     - open: comes with the top's drop analysis
   * - R2-3
     - A counter read while the core is in reset waits for an acknowledge that never comes and
       hangs the bus.
     - high
     - A counter read, like a command, completes with PSLVERR and zero data while the APB domain's
       copy of the core reset shows the core in reset, or when that copy rises during its
       handshake.
     - ``handshake_reset`` (counter reads at each handshake phase); ``core_reset``
   * - R2-4
     - An APB reset alone drops the request and clears the command data while the core is capturing
       them; the core runs a pass with a corrupted COUNT.
     - high
     - Command data are held in registers without reset that change only while request and
       acknowledge are both low; a command raised before an APB reset runs with its data as written
       or not at all.
     - ``apb_reset`` and ``handshake_reset`` (APB reset at each handshake phase)
   * - R2-5
     - DRAIN issued during a LOAD returns a mix of new and old words; SWAP during a load moves the
       load to the other set.
     - medium
     - DRAIN during a LOAD and SWAP during a pass, load or drain are refused with an error; LOAD and
       DRAIN in one write start the drain first with the old origin copy.
     - ``grid``
   * - R2-6
     - After a core reset the set select clears while the sets keep their data, so DRAIN can send
       the partial sums of an aborted pass as a finished grid.
     - medium
     - A core reset invalidates both sets and selects set 0; START and DRAIN on an invalid set are
       refused until a LOAD of that set completes.
     - ``core_reset``; ``grid``

Changes after RTL freeze
========================

Each RTL change after the freeze (commit 7568dc7) comes from a report, a review or a failing test,
named in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - F-1
     - Four-state simulation of the top (Surat-MSM four-state simulation, section Results): the
       grid port's origin registers ``ld_org`` and ``dr_org`` had no reset and are loaded only when
       a load or a drain starts, so after reset ``grid_ld_ready`` (compared against a bank index
       that the origin flips) is unknown in four-state simulation, the first LOAD takes no word
       and ``grid_dr_valid`` and ``apb_pslverr`` follow. In the device any value gives the same
       behaviour; a chip-level four-state simulation would not start.
     - medium
     - Both registers take 0 under the core reset (``rtl/top/msm_gridport.sv``). The completion
       toggle ``done_tgl_q`` keeps no reset by design (a core reset must never show as a
       completion); the four-state bench sets it once after reset and says so.
     - ``make test-fourstate`` (top, with ``done_tgl_q`` the only value set by the bench); the
       bench and sign-off's function checks at the top
