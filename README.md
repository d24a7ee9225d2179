# Surat-MSM

Surat-MSM is the finest-grid charge anterpolation and potential interpolation block of a molecular
dynamics accelerator (multilevel summation method). Particles stream in, are queued and broadcast
to eight stencil tiles; each tile owns one bank of an 8 x 8 x 8 grid block held in two sets of
64 x 64 register-file macros. An anterpolation pass adds charge times weight into the grid; an
interpolation pass returns the potential and its gradient for each particle. The block is
hardened in ASAP7 at 943 ps (SS, 0.63 V, 100 C) as eight identical tiles (`msm_tile`) under a top
(`surat_msm`), with 17 SRAM macros.

![top level after the final stage](runs/surat_msm/final.png)

*Top level, 416.88 x 278.10 um, after the final stage of the clean-checkout `make signoff` of
commit c49160a (the same picture as that of 89a2cc2's run): tiles in two rows of four (lower R0,
upper MX), the spine with the 16 register-file macros beside their tiles, the queue RAM in the
west column, the keep-out (green) at (0.6 W, 0.4 H).*

## Targets and measured results

**Both levels are SIGNOFF PASS, and the project's own flat timing, physical checks, scan flushes
and four-state simulation pass.** Every figure below comes from one `make signoff` of commit
c49160a in a clean clone with an empty build folder, 8 threads, on 2026-12-23 (9630 s; run record
025), which ended `signoff: all items passed`; its excerpts under `runs/` are committed as that
run wrote them (commit 7fda1bf). The build repeated that of commit 89a2cc2 (record 023) figure for
figure. On the same build `signoff run --release` gives SIGNOFF PASS at both levels and `make
handoff` builds every view of both levels with all its checks passing: **release 1.1 is commit
96aaff8** (`doc/release.rst`, run records 026 and 027). The commits after c49160a change only
the hand-off views' scripts, tests, the reports' commit label, documents and excerpts, none of
them an input of a flow stage. "Sign-off" is the project's `signoff` command; only SIGNOFF PASS
is signed off.

**The commits after 96aaff8 change the flow (release 1.2 work, deferred; not released).** From
commit 865d585 on, the top is built and signed off with the tile's early and late views, with a
new clock plan for the register files and the port registers, and an ECO that routes only the nets
it changes; the table below is release 1.1's. Build C, a full build from an empty build folder of
the flow of commit 1f23f8c, is SIGNOFF PASS at both levels (top setup +18.19 ps, hold +2.67 ps),
but `make signoff` fails there at flat timing's hold (-0.16 ps at SS, -2.11 ps at FF, one path
each; run record 034), so the present commit is not signed off; its figures are under State.

| target (requirements) | limit | measured | where from | state |
|---|---|---|---|---|
| core clock 943 ps, setup at SS, tile | slack >= 0 | +105.2 ps | tile sign-off, `runs/msm_tile/signoff.txt` | met |
| core clock 943 ps, setup, top | slack >= 0 | sign-off +11.0 ps (SS); flat across both levels +11.68 ps (SS) | `runs/surat_msm/signoff.txt`, `runs/flat/summary.txt` | met |
| hold | slack >= 0 | tile +10.6 ps; top +8.1 ps (sign-off, all corners); flat +11.02 ps at SS, +8.07 ps at FF | same files | met |
| scan shift (100 MHz) | slack >= 0 | flat setup +762.0 ps, hold +8.07 ps | `runs/flat/summary.txt` | met |
| clock skew, top and tiles | 100 ps | 66.09 ps at SS over 23,536 flip-flops (46.68 ps at FF) | `runs/flat/summary.txt` | met |
| insertion delay | 595 ps | 513.54 ps at SS (336.42 ps at FF) | `runs/flat/summary.txt` | met |
| port skew | 47.15 ps | top 22.7 ps, tile 15.7 ps (sign-off `clocks`) | `runs/signoff.csv` figures of both runs | met |
| clock slew | 60 ps | top 39.6 ps, tile 20.5 ps | sign-off `clocks` | met |
| signal slew | Liberty, 320 ps | sign-off `electrical` passes at both levels | sign-off runs | met |
| static IR drop | tile 0.6%, top 1.4% | tile 0.425% (2.98 mV); top 0.892% VDD (6.24 mV), 0.698% VSS (4.88 mV) | sign-off `ir` | met |
| die area (goal at RTL freeze) | tile 7,701 um2, top 116,000 um2 | 7,700.1 and 115,934 um2 | sign-off `goals` | met |
| power (workload, TT) | - | tile 11.98 mW; top 230.18 mW with eight tiles; the top's own cells by class in `runs/surat_msm/power.txt` | `runs/signoff.csv` | recorded |
| tile utilization | 60% | 59.47% | `runs/checks/summary.txt` | met |
| channels between tiles | <= 12 um | 11.61 um, no macro in a channel | `runs/checks/summary.txt` | met |
| keep-out | no cell or shape M1-M7, M8/M9 straps across | 0 cells, 0 shapes, 8 straps each on M8 and M9 (DEF and GDS) | `runs/checks/summary.txt` | met |
| SLVT share | <= 32% of cells | tile 1.24%, top 3.81% | `runs/checks/summary.txt` | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | sign-off runs | met |
| cells | tile 24,000 planned (ceiling 48,000); top 16,000 (32,000) | tile 28,880 synthesised, 31,821 final; top 16,562 synthesised, 25,858 final | `runs/signoff.csv`, `runs/summary.txt` | within ceilings |
| lanes | 3 to 6 | 3 | bench `workload` | chosen from cell count |
| anterpolation interval | 8 cycles | 8 | bench `workload` | met |
| interpolation interval | ceil(48/LANES) = 16 | 16 | bench `workload` | met |
| latency, handshake to last beat | 28 + 16 = 44 cycles | 42 | bench `workload` | met |
| random-stall run | stall >= 20%, bit-exact | 25.3%, bit-exact | bench `random_stall` | met |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 | pass at both levels | sign-off `coverage`, `mutants` | met |
| scan chains | flush through every chain | tile 2 of 2, top 19 of 19 chains (final netlists) | `runs/scan/tile.txt`, `runs/scan/top.txt` | met |
| four-state after reset | no control output unknown | both levels pass (the top with one documented value set: the completion toggle, which has no reset by design) | `make test-fourstate`, `doc/fourstate.rst` | met |

## State

**RTL**: frozen at commit 7568dc7, with one change after the freeze (design review table, row
F-1): the grid port's origin registers take the core reset, found by the four-state simulation.

**Bench**: the APB wait check around an APB reset follows the interface specification (sections
Resets and Access timing): a local access waits at most one cycle after a one-edge APB reset and
none after a longer one, and run `apb_reset` fails if the first access after its three-edge reset
waits. The nine runs pass at LANES 3 to 6 and sign-off's function checks pass at both levels on
the RTL of 5928988 (run record 033); a planted `pready_d` fault fails all nine runs.

**Specification**: the interface specification, the plan (section 3.5) and the integration notes
state the earliest APB access after an APB reset, the `clk` to `apb_pclk` ratio while the core
leaves reset, the latency bound without stalls, and outcomes they had left out (queue capacity,
CTRL writes without a command, access completion bounds, STATUS timing, load and drain ends).

**Release 1.2 work** (deferred; run records 028 to 032 and 034). The top's closure is reworked at its
causes. Build B is an incremental build in a clone of the flow of commit 21bc834 with the ECO of
7904a6c (the tile of a3fd6be, rebuilt with the same figures); build C is a full build from an empty
build folder in a clone of 5928988, whose ECO stage ran with the ECO of 1f23f8c (the commits
between them change no input of an earlier stage), followed by `make signoff` (excerpts in
`runs/build-c/`):

| figure | release 1.1 (record 025) | build B | build C (record 034) | target of this work |
|---|---|---|---|---|
| views the top is built and signed off with | tile's plain views, ECO tile derate 0.88 | tile's early and late views (`read_liberty -min/-max`), no tile derate | as build B | never kinder than flat timing |
| hold misses before the tree stage's repair | about 1,050 endpoints (register files 453, ingress 133) | 360 (register files 1, ingress 97) | - | - |
| hold buffers of the tree stage's repair | 3,420 | 1,579 | - | - |
| top hold buffers, final | 6,518 | 4,683 | 4,514 | <= 3,000 |
| top cells, final | 25,858 | 24,069 | 23,956 | <= 21,500 |
| ECO: nets routed | 22,455 (every signal net), 39.4 min | 5,252 (changed nets only; 20,730 keep their wires), 27.6 min | 5,365 (20,503 keep their wires), 24.9 min | changed nets only |
| top setup at SS | +11.0 ps sign-off, +11.68 ps flat | +16.27 ps sign-off (either view set), +21.46 ps flat | +18.19 ps sign-off (either view set), +28.48 ps flat | >= +20 ps |
| top hold | +8.1 ps at FF sign-off | -1.44 ps at FF sign-off, -2.24 / -3.97 ps flat at SS / FF (one grid-port input path) | +2.67 ps at FF sign-off; -0.16 / -2.11 ps flat at SS / FF (a grid-port input, the scan input of `u_ingress`) | >= +10 ps at SS and FF |
| clock skew, insertion (flat, SS) | 66.09 ps, 513.54 ps | 77.98 ps, 529.69 ps | 71.91 ps, 529.08 ps | 100 ps, 595 ps |
| sign-off verdict (top) | SIGNOFF PASS | SIGNOFF FAIL: slack (that path), clocks (slew 116 ps at TT at 9 pins) | SIGNOFF PASS (both levels); `make signoff` fails at flat-check | SIGNOFF PASS |

* **Tile views**: `make msm_tile-abstract` now writes an early and a late view per corner beside
  the plain views (clock-to-output divided by the top's 5% derates, which the top then applies
  as to any cell); the top reads them with `read_liberty -min`/`-max` from the clock tree on
  (`flow/surat_msm/platform.tcl`), and `make signoff-top` signs off with the late views and runs
  the timing group again with the early views (sign-off's `[[macro]]` takes one Liberty file a
  corner).
* **Clock plan** (`flow/surat_msm/clock.tcl`; Surat-MSM implementation notes, section Top): the
  register files' write and read clock pins are separate groups clocked at their own targets
  (write 70 ps, read 30 ps before the registers that launch into them), fed from the tree level
  that reaches the target (until now five of nine groups came 8 to 63 ps late); far branches of
  the tree builder's tree are buffered; the registers taking input ports are clocked 30 ps early.
* **ECO routes only the nets it changes**: the routed database is extracted in a session of its
  own (the extraction in the routing session had taken every kept net's patches; record 029, and
  likely record 010's non-convergence too); the repairs use the placement's estimate (the
  global router's stopped with GRT-0183, a fault of this OpenROAD), and hold is repaired again
  after the legaliser. Build B's ECO routed 5,252 nets, 20,730 kept their wires, 0 violations.
* **Hand-off views pass their own rule** (run record 028): measured through the driving cell, over
  six loads and the clock pin's transition, with a 4 ps margin on the tile's pair; `make
  flat-views` at c3a3f14 on the build of a3fd6be found no defect (the top's pair within 0.9 ps of
  flat timing, the tile's pair nowhere kinder). It now judges the pairs and reports the tile's
  plain view (up to 52.7 ps kinder) without failing on it. With the tile's pair written for the
  top's derates, `make handoff` at 881f199 on build B passed every check (1291 s) and `make
  flat-views` found no defect: the top's pair within 0.9 ps, the tile's pair nowhere kinder (run
  record 032, `runs/build-b/flat_views.txt`).

Closed in the release 1.1 round (each in `doc/implementation.rst` unless named; run records 021 to
027):

* **Top static drop 1.80% -> 0.89%.** The drop was via-limited: M5 at 2.7 um in the top's grid
  and M5/M6 at half pitch over the macros double the cuts down to the M1/M2 rails.
* **Flat port setup -15.9 -> +11.7 ps.** The tile registers are centred on their mean late
  arrival (written beside the tile's slow view) and re-balanced on extracted wires in the top's
  ECO, which removes delay buffers from late tiles' pin chains.
* **Flat hold at FF -4.6 -> +8.1 ps.** The top's ECO gives the tile instances an early
  cell-delay derate of 0.88 during hold repair, since the tile views' earliest clock-to-output
  lies 6.4% above flat timing's.
* **Top signal slew 339 ps -> passes.** The ECO's repair_design times nets on the global router's
  estimate and the round reroutes every net; the slew margin is 25%, and the ECO's excerpt counts
  slew and capacitance misses on extracted wires.
* **`make signoff` in one run**: the clean run of c49160a printed `signoff: all items passed in
  9630 s` (record 025). The target now checks for pytest, Icarus Verilog and `signoff` before it
  starts; the run of record 023 had stopped at its last step for want of pytest.
* **Hand-off views with derates, an earliest clock-to-output and setup over the input
  transition**: both levels get an early and a late Liberty view per corner (Surat-MSM hand-off
  views); the top's is within 4.7 ps of flat timing for setup and 9.2 ps for hold at SS, where
  `write_timing_model`'s single view was 87.2 ps and 260.8 ps kinder.
* `signoff/pending` is empty.

Open:

* **The present commit is not signed off: flat timing's hold.** Build C (the flow of 1f23f8c from
  an empty build folder, run record 034) is SIGNOFF PASS at both levels, passes `make checks` and
  both scan flushes, but flat timing across the levels reads hold -0.16 ps at SS
  (`grid_ld_data[34]` to `u_gridport.gl_wdata[34]`) and -2.11 ps at FF (`scan_in[16]` to the
  scan input of `u_ingress.in_data[41]`, where the port drives the register alone), so `make
  signoff` stops at `flat-check`. The ECO keeps the input ports' nets as routed during its hold
  repair, which cut the hold lost between its view and the extraction from 28 to 35 ps (build B)
  to 16 to 19 ps; a port that must take a buffer on its own net still loses more than the 20 ps
  margin plus 20 ps that its own pass adds (cause: the placement estimate of that net and of the
  buffer's output net, not measured net by net). A uniform 25 ps ECO hold margin raised FF hold
  by 4.4 ps but broke setup by 14.1 ps at SS (run record 035, not adopted). Next: time the ECO's
  new port-path nets at
  extracted-like wire capacitance, or place the delay beside the register. Release 1.1
  (96aaff8) remains the signed-off release.
* **Release 1.2 is not made** (deferred): no `make release` or `make flat-views` of the present
  flow.
* **Hold buffers and cells above this work's targets** (at most 3,000 hold buffers and 21,500
  cells at the top): build C has 4,514 hold buffers (6,518 in release 1.1) and 23,956 cells
  (25,858). The ECO still adds about 2,700 cells: before it, hold reads -11.1 ps at FF on
  extracted wires, and its 20 ps margin applies to every endpoint. Not yet tried: a smaller ECO
  margin now that the views are not kinder, clocking the free tree so that the scan paths between
  the free and the gated tree need no buffers. Sign-off setup is +18.19 ps against this work's
  +20 ps, and the top's own power 115.21 mW against release 1.1's 114.38 mW
  (`runs/build-c/power.txt`).
* Build B (record 031) failed sign-off on that hold loss and on a gated clock leaf with 116 ps of
  slew that the ECO never looked at (it walked the tree through repeaters only); both ECO fixes
  are in 9c1084e, and build C had no such leaf.
* Sign-off's `[[macro]]` takes one Liberty file a corner: the top is signed off with the tile's
  late views, and its timing group again with the early ones (`make signoff-top`); each check's
  figure is read from the run whose view is not kinder for it (setup: late; hold: early). In
  builds B and C both runs read the same setup and hold figures.
* The tile's pair carries a 4 ps margin (run record 028) for what its tables do not model at the
  top's nets; the top's flow pays it on every path through a tile pin once it reads that pair.

Weaknesses found and not removed: the bench cannot make the stall rise at every stencil point at
the top's ports (the unit benches of the tile and of a bank controller cover it). SRAM contents kept
across a core reset are not visible at the ports. The mutant that lets the crossing's ORIGIN copy
follow ORIGIN is caught only by a bench section that runs `clk` at 16 ns around an APB reset.
Mutants judged equivalent by reading the RTL: a lane gate's test enable stuck at 1, the tile
accumulator's enable of sum 1 stuck at 1, bit 1 of a basis sum row stuck at 1, and the tile operand
register loading while `op_valid` is low. The Booth row logic is written twice
(`msm_tile_lane.sv`, `msm_tile_wform.sv`) and the simulation-check enable block is repeated in six
top units. The scan chain script cannot rewrite the chains after the clock tree.

## Using it

Tools the project needs (all on the machine image, not installed by the project unless said):
the project's sign-off command `signoff`, Yosys (with `read_slang`), Verilator, Icarus Verilog
(installed by `.ci/run` from Debian's packages if missing), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout's Python module (`$PYTHON_EXE`), the ASAP7 kit (`$PDK_ROOT/asap7`),
Python 3.11 with pytest (installed by `.ci/run`; `make signoff` needs it too, does not install
it and stops at once without it: `python3 -m pip install pytest`).

Test command (what CI runs):

    make ci

It runs the model's tests, the nine bench runs at the package's lane count, the bench at the other
accepted lane counts, the unit benches, the tests of the project's own scripts (physical checks,
flat timing summary, run table, floorplan targets, views comparison, power breakdown; each seen to
fail on a planted bad input), the four-state simulation of both levels, sign-off's function checks
(design, bench, coverage, mutants) at both levels, synthesis of both levels, the tile's floorplan
and placement with `signoff run --early` on the placed database and the floorplan and scan
targets (`make ci-targets`), and `signoff run --early` on the top's netlist.

The sign-off (the project's acceptance run; about three hours on 8 cores from an empty build
folder):

    make signoff                    both levels to GDS with the ECO stage, both full sign-off runs
                                    (figures recorded in runs/signoff.csv), flat timing, own
                                    checks, scan flush, four-state simulation; fails on any miss
    make release                    the same with sign-off's release bars, then make handoff
    make handoff                    hand-off views of both levels into build/handoff (doc/handoff.rst)

Physical design, stage by stage (each stage reruns only when the content of its inputs changes):

    make results                    the body of make signoff without the four-state simulation
    make signoff-top                the top's sign-off with the tile's late views, then its
                                    timing group with the early views (build/signoff/surat_msm-early)
    make surat_msm-sram-ports       the register files' port slacks on a stage's database
                                    (SRAM_PORTS_SOURCE=3_place, 4_0_tree, 4_cts, ...)
    make msm_tile-final             one level up to a stage (-synth ... -eco, -final)
    make early                      signoff --early on both levels
    make help                       every target

Layout of the repository: `rtl/` (SystemVerilog; `msm_pkg.sv`, `lib/` wrappers, `tile/`, `top/`),
`tb/` (bench and the project's simulation models of the macros and the clock gate), `model/`
(bit-exact Python model and the vector generator), `tests/` (own tests; `tests/cases/` generated
vectors), `constraints/` (SDC per level and mode), `flow/` (flow library and per-level scripts),
`signoff/` (sign-off configuration; `*.limits.toml` are the specification's locked limits),
`doc/` (specification `plan.rst`, `interface.rst`, `design_review.rst`; `implementation.rst`,
`flat_timing.rst`, `checks.rst`, `scan.rst`, `fourstate.rst`, `handoff.rst`, `integration.rst`,
`release.rst`),
`runs/` (report excerpts, pictures, the table of runs `runs.csv` and their records in
`runs/records/`).
