======================================
Surat-MSM: four-state check of the RTL
======================================

The project's other simulations (the Verilator bench, the unit benches, sign-off's bench) are
two-state: every register starts at a random 0 or 1. This check simulates the RTL with four
values (0, 1, X, Z) in Icarus Verilog, starting from unknown (X) registers, at both levels, and
requires that after the reset every control output is known at every clock edge. It shows
registers without reset, or inputs, whose unknown value reaches a ready or valid output, which a
two-state simulation hides.

.. contents::
   :local:

What is simulated
=================

Icarus Verilog (13 on this machine; 12, Debian's package, gives the same results) does not read
the RTL as written: it stops at the concurrent assertions of the APB register block's two halves
(``|->`` and ``|=>`` with ``$stable`` and ``$past``), and it rejects the constant function that
builds the tile sequencer's anterpolation schedule (a loop variable indexing a structure array
in a constant expression) and then aborts. The RTL is therefore first turned into plain Verilog
by Yosys, hierarchy kept::

    read_slang --top TOP --keep-hierarchy --ignore-assertions \
               --blackboxed-module <each model of tb/models/> <models> <RTL files of design.json>
    hierarchy -top TOP; proc; opt_clean; check; write_verilog -noattr

What runs is Yosys's elaborated RTL netlist, not the RTL source: one module per instance (named
``MODULE$PATH``), instance and register names as in the RTL, every process turned into
flip-flops and multiplexers, the RTL's assertions left out. Its X semantics are those of Verilog
operators on that netlist: a multiplexer (``assign y = s ? b : a``) with an unknown select gives
X in each bit where its inputs differ, where the RTL's ``if`` would take the ``else`` branch; a
comparison, sum or shift with an unknown operand bit gives X. This is more pessimistic than an
RTL simulation's ``if`` and ``case`` and closer to gates; an X that the netlist shows on a
comparison (the first finding below) shows in an RTL four-state simulation too.

The macros and the clock gate are the project's own models (``tb/models/``: ``fakeregfile_64x64``,
``fakeram_256x128``, ``ICGx1_ASAP7_75t_L``), black boxes to Yosys and simulated as written, as in
the Verilator bench and at sign-off. SRAM contents start unknown.

How it runs
===========

``tests/fourstate/fourstate.py LEVEL`` converts the RTL (Yosys), compiles the level's bench with
the netlist, ``rtl/msm_pkg.sv`` and the models (``iverilog -g2012``), runs it (``vvp``) from the
project root, and judges the output. Netlists and compiled benches are kept under
``build/fourstate/cache/``, named by a hash of their inputs and tool versions. A run passes when
vvp exits with 0, the last ``FOURSTATE`` line is ``FOURSTATE PASS`` and no ``FOURSTATE X``,
``XSUM``, ``VALUE``, ``STEP`` or ``FAIL`` line was printed. Exit code 0 pass, 1 fail, 2 could
not run (a missing tool or file, a Yosys or Icarus error, a timeout, no verdict).

An unknown output is reported by name, value, clock edge and cycle after the reset release, for
example::

    FOURSTATE X grid_ld_ready = x at clk edge 53 (cycle 5 after rst_n release) (49.508 ns)
    FOURSTATE XSUM grid_ld_ready: 1715 unknown samples, the first: ...

Make targets (``tests/fourstate/fourstate.mk``; CPUs 12 to 14, ``FOURSTATE_CPUS``):

* ``make fourstate-tile``, ``make fourstate-top``: one level;
* ``make fourstate-strict``: the top without the deposit (below); it fails on the present RTL, on
  ``apb_prdata`` only;
* ``make fourstate-test``: ``tests/test_fourstate.py`` (good runs and the cases that must fail);
* ``make test-fourstate``: ``fourstate-tile``, ``fourstate-top`` and ``fourstate-test``; part of
  ``make ci``.

``.ci/run`` installs Debian's ``iverilog`` package when the machine has no ``iverilog``.

What it checks
==============

Both levels: every input has a known value from time 0; checks start at the first rising clock
edge after the reset is released and sample each output as it is at the edge.

``msm_tile`` (``tb_fourstate_tile.sv``). Reset: ``rst_sync_n`` low at 8 rising ``clk`` edges with
the stall low (Surat-MSM interface, section Tile ports), then high for 560 ``clk`` cycles.
Control outputs (the tile has no ready, stall or status output): ``rd_valid``, ``acc_valid``,
``psum_valid``, known at every edge; ``rd_addr``, ``acc_addr`` with ``acc_data``, and
``psum_data`` known while their valid is 1. Traffic: 4 particles of an anterpolation group and 4
of an interpolation group of the unit tile vectors (tests/cases/unit_tile), at the tile timing
contract's spacing, the stall high in 76 of the cycles, a bank model answering reads two enabled
cycles later; every read address, charge product and partial-sum beat is compared with the
model's value.

``surat_msm`` (``tb_fourstate_top.sv``), eight tiles and the SRAM models. Resets (Surat-MSM
interface, section Resets): ``rst_n`` and ``apb_presetn`` fall together 0.1 ns after time 0,
before any clock edge, so the synchronisers' first flip-flops clear at once; ``apb_presetn``
rises after 4 rising ``apb_pclk`` edges, ``rst_n`` after 48 rising ``clk`` edges (the interface
fixes no order). ``clk`` at 943 ps, ``apb_pclk`` at 10 ns. Control outputs: ``part_ready``,
``grid_ld_ready``, ``grid_dr_valid``, ``res_valid`` at every ``clk`` edge; ``apb_pready`` and
``apb_pslverr`` at every ``clk`` and ``apb_pclk`` edge; ``res_data``, ``grid_dr_data`` while their
valid is 1 and ``apb_prdata`` when a read completes. Traffic, through the ports, from the
workload vectors (tests/cases/workload_int, workload_ant): a refused DRAIN and an unmapped read
(PSLVERR), LOAD of 512 words with gaps, DRAIN of the loaded set with ``grid_dr_ready`` gaps
(each word equal to the one loaded), SWAP, an interpolation pass of 4 particles with
``res_ready`` low in bursts (the stall rises: 12 stalled cycles) and its 16 result beats compared
with the vectors, PASS_CYCLES and STALL_CYCLES read, an anterpolation pass of 4 particles, 100
idle cycles: about 2450 ``clk`` cycles in all.

Deposits: registers without reset at the top
============================================

One register without reset keeps an output unknown in four states although every 0 or 1 it could
hold gives the same output in the device. The checker gives it the value 0 at the eighth ``clk``
edge after the resets fall (the core reset has taken effect, both resets are still low), prints a
``FOURSTATE DEPOSIT`` line, and keeps the list with its reasons (``DEPOSITS`` in
``fourstate.py``):

=============================  ==============  ===================================================
register                       unknown output  why
=============================  ==============  ===================================================
``u_regs.u_core.done_tgl_q``   apb_prdata      the pass-completion toggle (no reset by design, so
                                               that a core reset never shows as a completion):
                                               STATUS.done reads X for ever
=============================  ==============  ===================================================

The first runs of this check, on the RTL of commit 7568dc7, needed two more deposits: the grid
port's origin registers ``u_gridport.ld_org`` and ``u_gridport.dr_org`` had no reset, and
``grid_ld_ready``'s register loads ``dr_cnt > (ld_cnt ^ flip_mask)`` with ``flip_mask`` from
``ld_org ^ dr_org``. With no load or drain both counts are 512 and the comparison is false for
every mask, but an unknown mask bit made ``grid_ld_ready`` unknown from cycle 5 after the
``rst_n`` release; the LOAD took no word in four states, and the unknown load state spread to
``grid_dr_valid``, ``apb_pslverr`` (command answers) and ``apb_prdata`` (STATUS). A four-state
simulation of a system that contains ``surat_msm`` would have seen the same. Both registers now
take 0 under the core reset (Surat-MSM design review table, row F-1).

Without the deposit (``make fourstate-strict``) the top now fails on ``apb_prdata`` alone
(STATUS.done unknown; a control output is never unknown), and the bench's wait for the pass's
completion does not end. ``tests/test_fourstate.py`` checks that the deposit is still needed
(without it, its output is unknown), so the list cannot outlive a change of the RTL unnoticed.

The tile passes with no deposit.

Power-up length of the APB reset. The interface asks for ``apb_presetn`` low at two rising
``apb_pclk`` edges at power-up and for the first setup phase at the second edge after the release
at the earliest. In idle runs of a copy of the bench edited to hold ``apb_presetn`` low at 1, 2,
3 or 4 edges (outside the make targets), ``apb_pready`` was unknown at the first 3, 2, 1 and 0
rising edges after the release. With one edge the first access's access phase can meet an unknown
``apb_pready``, with two it cannot. The check holds it low at 4 edges.

Cases that must fail
====================

``tests/test_fourstate.py`` runs the checker as a program and requires:

* both levels pass, their traffic complete, the stall seen;
* the tile with ``op_valid`` left unknown (``+fs_x=op_valid``) fails: ``rd_valid``,
  ``acc_valid`` and ``psum_valid`` unknown from cycle 6 after the release;
* the tile with its reset never released (``+fs_hold_reset``) fails: nothing was checked;
* the top never reset (``+fs_no_reset``) fails: ``part_ready``, ``grid_ld_ready``,
  ``grid_dr_valid``, ``res_valid`` unknown;
* the top with a deliberately broken copy of the queue wrapper given in place of
  ``rtl/top/msm_queue.sv`` (tests/cases/fourstate/msm_queue_count_without_reset.sv, the reset of
  the queue's count removed) fails: ``part_ready`` unknown from cycle 6; the copy must equal the
  wrapper but for that edit;
* each deposit left out alone fails on its output;
* a run that cannot start exits with 2, and the verdict rules reject bad outputs.

The failing top cases run idle (``--idle``: 400 cycles, one STATUS read) to stay short.

What is not covered
===================

* The RTL source's own four-state behaviour: Icarus cannot read it, so ``if`` and ``case``
  X-optimism of an RTL simulation is not what runs; the netlist is more pessimistic.
* The RTL's assertions (left out by the conversion; the Verilator bench checks them).
* Data outputs while their valid is low, ``scan_out`` (tied low), gate-level netlists, timing.
* One short scenario at the package's LANES (3): no core or APB reset during traffic, no queue
  full, no back-pressure on the load, no LOAD+DRAIN overlap, no read of an SRAM word never
  written, 8 particles in all; the tile with 8 particles of two vector groups.
* Power-up reset lengths other than those above (the APB one explored outside the targets only).

Result on this machine
======================

Run on 2026-12-22 at 23:01 UTC (machine clock) on CPUs 12 to 14, Icarus Verilog 13.0, Yosys 0.69,
with empty caches, on the RTL of commit 7568dc7: ``make test-fourstate`` passed in 49 s of wall
time: ``fourstate-tile`` PASS (1.2 s, of which 0.5 s simulation; 560 cycles checked, 32 reads,
32 products and 16 beats bit-exact), ``fourstate-top`` PASS with the three deposits of that RTL
(15.4 s), and ``fourstate-test`` 12 passed in 31 s. The same tests with Debian's Icarus 12.0 first
on PATH: 12 passed in 32 s. ``make fourstate-strict``: FAIL on ``grid_ld_ready``.

On the RTL with row F-1 (2026-12-22, about 23:05 UTC): ``make test-fourstate`` passed:
``fourstate-top`` PASS with the one deposit (15.9 s; 2451 ``clk`` and 232 ``apb_pclk`` edges
checked, 512 words loaded and drained, 16 result beats bit-exact, PASS_CYCLES 102,
STALL_CYCLES 12), ``fourstate-test`` 10 passed in 26 s. ``python3 tests/fourstate/fourstate.py top
--no-deposits``: FAIL on ``apb_prdata`` only (83 unknown samples, STATUS.done) and the traffic
step that waits for the pass's completion.
