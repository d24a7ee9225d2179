# Surat-MSM

Surat-MSM is the finest-grid charge anterpolation and potential interpolation block of a molecular
dynamics accelerator (multilevel summation method). Particles stream in, are queued and broadcast
to eight stencil tiles; each tile owns one bank of an 8 x 8 x 8 grid block held in two sets of
64 x 64 register-file macros. An anterpolation pass adds charge times weight into the grid; an
interpolation pass returns the potential and its gradient for each particle. The block is
hardened in ASAP7 at 943 ps (SS, 0.63 V, 100 C) as eight identical tiles (`msm_tile`) under a top
(`surat_msm`), with 17 SRAM macros.

![top level after the final stage](runs/surat_msm/final.png)

*Top level, 416.88 x 278.10 um, after the final stage of build E (`make signoff` of commit
1927af5, run record 037): tiles in two rows of four (lower R0, upper MX), the spine with the 16
register-file macros beside their tiles, the queue RAM in the west column, the keep-out (green) at
(0.6 W, 0.4 H).*

## Targets and measured results

**The flow of commit 1927af5 is signed off: `make signoff` printed `signoff: all items passed
in 2624 s`** (build E, 2026-12-25, 14 threads; run record 037): both levels SIGNOFF PASS, and the
project's own flat timing, physical checks, scan flushes and four-state simulation pass. Every
figure below comes from that run, whose excerpts under `runs/` are committed as it wrote them
(commit 6f35672). Build E ran the top's eco and final stages of 1927af5 and the whole sign-off;
every earlier stage of both levels is build C's (record 034: a build of commit 5928988 from an
empty build folder), whose inputs the content-hashed stage stamps found equal to 1927af5's. No
build of 1927af5 from an empty build folder has run. The commits after 1927af5 change only
excerpts, run records and documents. "Sign-off" is the project's `signoff` command; only SIGNOFF
PASS is signed off.

**Release 1.1 (commit 96aaff8) remains the latest release** (`doc/release.rst`, run records 025
to 027: `signoff run --release` SIGNOFF PASS at both levels and every hand-off view built and
checked). Release 1.2 (the flow from commit 865d585 on: the tile's early and late views, a clock
plan for the register files and the port registers, an ECO that routes only the nets it changes,
with a touch-up pass) is deferred: no `make release` or `make handoff` has run on build E.

| target (requirements) | limit | measured | where from | state |
|---|---|---|---|---|
| core clock 943 ps, setup at SS, tile | slack >= 0 | +105.2 ps | tile sign-off, `runs/msm_tile/signoff.txt` | met |
| core clock 943 ps, setup, top | slack >= 0 | sign-off +18.45 ps (SS, either view set of the tile); flat across both levels +25.64 ps (SS) | `runs/surat_msm/signoff.txt`, `runs/surat_msm/signoff_early.txt`, `runs/flat/summary.txt` | met |
| hold | slack >= 0 | tile +10.6 ps; top +15.92 ps with the tile's early views, +16.59 ps with its late views (sign-off, all corners); flat +16.10 ps at SS, +10.60 ps at FF | same files | met |
| scan shift (100 MHz) | slack >= 0 | flat setup +742.51 ps, hold +10.60 ps | `runs/flat/summary.txt` | met |
| clock skew, top and tiles | 100 ps | 71.80 ps at SS over 23,536 flip-flops (56.56 ps at FF) | `runs/flat/summary.txt` | met |
| insertion delay | 595 ps | 528.87 ps at SS (343.73 ps at FF) | `runs/flat/summary.txt` | met |
| port skew | 47.15 ps | top 36.2 ps (SS), tile 15.7 ps (FF) (sign-off `clocks`) | `build/signoff/LEVEL/report.json` of run record 037 (not committed) | met |
| clock slew | 60 ps | top 46.5 ps, tile 20.5 ps (TT) | sign-off `clocks` | met |
| signal slew | Liberty, 320 ps | sign-off `electrical` passes at both levels | sign-off runs | met |
| static IR drop | tile 0.6%, top 1.4% | tile 0.425% (2.98 mV); top 0.892% VDD (6.24 mV), 0.697% VSS (4.88 mV) | sign-off `ir` | met |
| die area (goal at RTL freeze) | tile 7,701 um2, top 116,000 um2 | 7,700.1 and 115,934 um2 | sign-off `goals` | met |
| power (workload, TT) | - | tile 11.98 mW; top 231.09 mW with eight tiles, 115.28 mW of its own (by class in `runs/surat_msm/power.txt`) | `runs/signoff.csv` | recorded |
| tile utilization | 60% | 59.47% | `runs/checks/summary.txt` | met |
| channels between tiles | <= 12 um | 11.61 um, no macro in a channel | `runs/checks/summary.txt` | met |
| keep-out | no cell or shape M1-M7, M8/M9 straps across | 0 cells, 0 shapes, 8 straps each on M8 and M9 (DEF and GDS) | `runs/checks/summary.txt` | met |
| SLVT share | <= 32% of cells | tile 1.24%, top 4.26% | `runs/checks/summary.txt` | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | sign-off runs | met |
| cells | tile 24,000 planned (ceiling 48,000); top 16,000 (32,000) | tile 28,880 synthesised, 31,821 final; top 16,562 synthesised, 24,174 final | `runs/signoff.csv`, `runs/summary.txt` | within ceilings |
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

**Release 1.2 work** (deferred; run records 028 to 032, 034, 036 and 037). The top's closure is
reworked at its causes. Build B is an incremental build in a clone of the flow of commit 21bc834
with the ECO of 7904a6c (the tile of a3fd6be, rebuilt with the same figures); build C is a full
build from an empty build folder in a clone of 5928988, whose ECO stage ran with the ECO of
1f23f8c (the commits between them change no input of an earlier stage), followed by `make
signoff` (excerpts in `runs/build-c/`); build E is build C's routed databases with the eco stage
of 1927af5 (touch-up pass, ports' allowance) and `make signoff` (excerpts in `runs/`):

| figure | release 1.1 (record 025) | build B | build C (record 034) | build E (record 037) | target of this work |
|---|---|---|---|---|---|
| views the top is built and signed off with | tile's plain views, ECO tile derate 0.88 | tile's early and late views (`read_liberty -min/-max`), no tile derate | as build B | as build B | never kinder than flat timing |
| hold misses before the tree stage's repair | about 1,050 endpoints (register files 453, ingress 133) | 360 (register files 1, ingress 97) | - | as build C | - |
| hold buffers of the tree stage's repair | 3,420 | 1,579 | - | as build C | - |
| top hold buffers, final | 6,518 | 4,683 | 4,514 | 4,732 | <= 3,000 |
| top cells, final | 25,858 | 24,069 | 23,956 | 24,174 | <= 21,500 |
| ECO: nets routed | 22,455 (every signal net), 39.4 min | 5,252 (changed nets only; 20,730 keep their wires), 27.6 min | 5,365 (20,503 keep their wires), 24.9 min | round 5,730 (20,344 keep their wires), 27.9 min; touch-up 18 (26,094 keep theirs) and 18 threshold swaps, 25.6 min | changed nets only |
| top setup at SS | +11.0 ps sign-off, +11.68 ps flat | +16.27 ps sign-off (either view set), +21.46 ps flat | +18.19 ps sign-off (either view set), +28.48 ps flat | +18.45 ps sign-off (either view set), +25.64 ps flat | >= +20 ps |
| top hold | +8.1 ps at FF sign-off | -1.44 ps at FF sign-off, -2.24 / -3.97 ps flat at SS / FF (one grid-port input path) | +2.67 ps at FF sign-off; -0.16 / -2.11 ps flat at SS / FF (a grid-port input, the scan input of `u_ingress`) | +15.92 ps sign-off (early views), +16.10 / +10.60 ps flat at SS / FF | >= +10 ps at SS and FF |
| clock skew, insertion (flat, SS) | 66.09 ps, 513.54 ps | 77.98 ps, 529.69 ps | 71.91 ps, 529.08 ps | 71.80 ps, 528.87 ps | 100 ps, 595 ps |
| sign-off verdict (top) | SIGNOFF PASS | SIGNOFF FAIL: slack (that path), clocks (slew 116 ps at TT at 9 pins) | SIGNOFF PASS (both levels); `make signoff` fails at flat-check | SIGNOFF PASS (both levels); `make signoff`: all items passed | SIGNOFF PASS |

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

* **Flat hold closed by the ECO's touch-up pass and ports' allowance** (run records 036 and 037;
  Surat-MSM implementation notes, section ECO stage). Build C's flat misses (-0.16 ps at SS,
  -2.11 ps at FF, two port paths) came from the reference register of the port budgets, which
  sign-off and flat timing choose themselves (up to 10.3 ps earlier than the flow SDC's), and from
  the round's reroutes and estimates. The top's ECO lowers the `clk` ports' minimum input delays
  by 12 ps in its sessions and ends with a touch-up pass on its own extracted result: hold +16.10
  / +10.60 ps flat at SS / FF.
* **Release 1.2 is not made** (deferred): no `make release` or `make flat-views` of the present
  flow.
* **Hold buffers, cells, setup and power above this work's targets** (at most 3,000 hold buffers
  and 21,500 cells at the top, sign-off setup +20 ps): build E has 4,732 hold buffers (6,518 in
  release 1.1), 24,174 cells (25,858) and +18.45 ps of setup; the top's own power is 115.28 mW
  against release 1.1's 114.38 mW (`runs/surat_msm/power.txt`). The ECO's round still adds about
  2,970 cells: before it, hold reads -19.0 ps at FF on extracted wires with the ports' allowance,
  and its 20 ps margin applies to every endpoint. The worst setup path family is `grid_dr_ready`
  into `u_gridport`: the round's `repair_design` splits that 154 um port net into 20 um and 110 um
  stretches, and the 110 um net's wire delay depends on the layers the router gives it (about
  30 ps in build C, 54 ps in builds D and E); the touch-up then puts the path's cells into SLVT.
  Not yet tried: a repeater placed halfway on such port nets ahead of `repair_design`, a smaller
  ECO margin, clocking the free tree so that the scan paths between the free and the gated tree
  need no buffers.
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
