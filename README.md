# Surat-MSM

Surat-MSM is the finest-grid charge anterpolation and potential interpolation block of a molecular
dynamics accelerator (multilevel summation method). Particles stream in, are queued and broadcast
to eight stencil tiles; each tile owns one bank of an 8 x 8 x 8 grid block held in two sets of
64 x 64 register-file macros. An anterpolation pass adds charge times weight into the grid; an
interpolation pass returns the potential and its gradient for each particle. The block is
hardened in ASAP7 at 943 ps (SS, 0.63 V, 100 C) as eight identical tiles (`msm_tile`) under a top
(`surat_msm`), with 17 SRAM macros.

![top level after the final stage](runs/surat_msm/final.png)

*Top level, 416.88 x 278.10 um, after the final stage (`make surat_msm-final`, flow of commit
b383095): tiles in two rows of four (lower R0, upper MX), the spine with the 16 register-file
macros beside their tiles, the queue RAM in the west column, the keep-out (green) at (0.6 W, 0.4 H).*

## Targets and measured results

**The block is not signed off.** The tile has SIGNOFF PASS; the top's full sign-off (SIGNOFF FAIL,
28 checks pass) fails one check (static drop on VDD, 1.80% against 1.4%) and the project's own flat timing fails one figure
(setup on six input-port paths at SS, -15.9 ps, against a reference that differs from
sign-off's; see State). Figures come from the flow of commit b383095 (the tile's from d20a579,
whose tile flow is the same), run incrementally on this machine on 2026-12-22/23 with 8 threads;
results committed in the commit that carries this README. A clean-checkout `make signoff` of
b383095 at 7 threads (`runs/clean/signoff.txt`) reproduced the tile's sign-off figures exactly,
but not the top: its placement and tree came out otherwise, its tile clock pins ended 42 ps apart
on extracted wires (19 ps here) and its top sign-off failed hold at FF (-7.9 ps, one scan
input) and signal slew (2 pins at 321-323 ps against 320) while its drop passed. The top's
closure is not yet robust to such variation; the figures below hold for the 8-thread build only. "Sign-off" is
the project's `signoff` command; only SIGNOFF PASS is signed off.

| target (requirements) | limit | measured | where from | state |
|---|---|---|---|---|
| core clock 943 ps, setup at SS, tile | slack >= 0 | +105.2 ps | tile sign-off, `runs/msm_tile/signoff.txt` | met |
| core clock 943 ps, setup, top | slack >= 0 | sign-off: +2.3 ps (SS); flat across both levels at SS: -15.9 ps on 6 input-port paths (`grid_dr_ready` to `u_gridport.gd_sel`) | `runs/surat_msm/signoff.txt`, `runs/flat/summary.txt` | sign-off met; flat open |
| hold | slack >= 0 | tile +10.6 ps; top +6.8 ps (sign-off, all corners); flat +22.3 ps at SS, +2.3 ps at FF | same files | met |
| stall and broadcast nets | slack >= 0 | stall setup +88.7 ps, hold +42.1 ps; broadcast setup +345.2 ps, hold +128.3 ps (worst of SS and FF) | `runs/flat/summary.txt` | met |
| clock skew, top and tiles | 100 ps | 80.0 ps at SS over 23,536 flip-flops (top's own spread 72.2 ps, each tile 22.3 ps) | `runs/flat/summary.txt` | met |
| insertion delay | 595 ps | 531.0 ps at SS | `runs/flat/summary.txt` | met |
| port skew | 47.15 ps | sign-off `clocks` passes at both levels | sign-off runs | met |
| clock slew | 60 ps | sign-off `clocks` passes at both levels | sign-off runs | met |
| signal slew | Liberty, 320 ps | sign-off `electrical` passes at both levels | sign-off runs | met |
| static IR drop | tile 0.6%, top 1.4% | tile passes; top **1.80% VDD** (12.6 mV at the gated tree's buffers in the spine centre), VSS passes | sign-off `ir` | **open** |
| die area (goal at RTL freeze) | tile 7,701 um2, top 116,000 um2 | 7,700.1 and 115,934 um2 | sign-off `goals` | met |
| power | - | tile 11.98 mW; top 230.0 mW with eight tiles; top's own cells by class in `runs/surat_msm/power.txt` | `runs/signoff.csv` | recorded |
| tile utilization | 60% | 59.47% | `runs/checks/summary.txt` | met |
| channels between tiles | <= 12 um | 11.61 um, no macro in a channel | `runs/checks/summary.txt` | met |
| keep-out | no cell or shape M1-M7, M8/M9 straps across | 0 cells, 0 shapes, 8 straps each on M8 and M9 (DEF and GDS) | `runs/checks/summary.txt` | met |
| SLVT share | <= 32% of cells | tile 1.24%, top 3.77% | `runs/checks/summary.txt` | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | sign-off `routing` passes at both levels | sign-off runs | met |
| cells | tile 24,000 planned (ceiling 48,000); top 16,000 (32,000) | tile 28,880 synthesised, 31,821 final; top 25,955 final | `runs/signoff.csv`, `runs/summary.txt` | within ceilings |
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

Closed in this round (each in `doc/implementation.rst` unless named):

* **Flat clock skew 105.2 -> 80.0 ps.** The tile's free register chain is fixed once legal and
  aimed 18 ps below the gated mean, since the gated tree comes out 19 ps earlier on extracted
  wires (tile spread 55.5 -> 22.3 ps). At the top, a buffer beside each tile clock pin (the trunk
  drove two pins over 150 um, 104 and 198 ps of slew), the leaves raised to the 95th percentile of
  the top's registers, the tile pins centred on that target. The skew budget is in
  `doc/implementation.rst`, section Clock skew budget.
* **Flat hold inside `u_tile3` (-8.8 ps at SS) -> +22.3 ps**: the cause was the top's 188 ps clock
  slew at that tile's pin plus the tile's late reset-register chain; the tile's hold margin is now
  16 ps with a written reason (section Hold margins).
* ECO: a far clock sink moves onto the nearest leaf of its tree; setup is repaired with 5 ps of
  margin; cells added by cause in section ECO size by cause. Keeping the clock nets' wires in the
  ECO's reroute was tried and failed (DRT-0206), recorded there.
* CI runs the tile through placement: `signoff --early` on the placed database and the floorplan
  and scan targets (`doc/checks.rst`); the four-state simulation (`doc/fourstate.rst`); the run
  records (`runs/runs.csv`, `runs/records/`).
* `make signoff` (the project's sign-off: both levels to GDS with the ECO, both full sign-off runs
  with their figures recorded, flat timing, own checks, scan flush, four-state simulation) and
  `make handoff` (views of both levels, `doc/handoff.rst`); integration notes in
  `doc/integration.rst`.

Open (each in `signoff/pending` with its figure and cause):

* **Top static drop 1.80% on VDD** against 1.4% (1.36% in the build of 64785c7, at the same
  place). Sign-off's voltage map puts the worst points at the west end of four rows beside the
  register file of `u_bank5`, where the M1/M2 rails end at the macro: the gated tree's leaf
  buffer (BUFx24) and its CTS load stood there before, and this build's leaf raise put four BUFx2
  delay buffers beside them (the clock network's power as a whole rose only from 5.98 to
  6.25 mW). Next: keep clock buffers and delay chains off row ends beside macros, or a strap down
  to those rails; either reruns the top from its clock tree or floorplan.
* **Flat setup -15.9 ps at SS on six `grid_dr_ready` paths.** The SDC's port budget counts from
  the mean clock arrival over every flip-flop the session sees; flat timing sees the tiles'
  20,696 registers, which now sit later than the top's own (they are centred on the top's 95th
  percentile), while sign-off's top run and the hand-off SDC count from the top's own registers.
* **The Liberty views are kinder than flat timing** (`runs/flat/views.txt`, `doc/flat_timing.rst`,
  section Views against flat timing): the driving-cell double count is fixed in the view script
  (commit d20a579); the missing derates and the single (latest) clock-to-output come from
  OpenSTA's `write_timing_model` and need a margin at the level above or flat timing.
* **The top's clock balance is sensitive to placement**: the clean-checkout run at 7 threads gave
  tile pins 42 ps apart and a fast hold miss after its ECO (`runs/clean/signoff.txt`).
* **Release 1.0 is not made**: `make release` compares with a committed sign-off record and needs
  SIGNOFF PASS at both levels; the top's drop keeps it closed.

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
Python 3.11 with pytest (installed by `.ci/run`).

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
    make msm_tile-final             one level up to a stage (-synth ... -eco, -final)
    make early                      signoff --early on both levels
    make help                       every target

Layout of the repository: `rtl/` (SystemVerilog; `msm_pkg.sv`, `lib/` wrappers, `tile/`, `top/`),
`tb/` (bench and the project's simulation models of the macros and the clock gate), `model/`
(bit-exact Python model and the vector generator), `tests/` (own tests; `tests/cases/` generated
vectors), `constraints/` (SDC per level and mode), `flow/` (flow library and per-level scripts),
`signoff/` (sign-off configuration; `*.limits.toml` are the specification's locked limits),
`doc/` (specification `plan.rst`, `interface.rst`, `design_review.rst`; `implementation.rst`,
`flat_timing.rst`, `checks.rst`, `scan.rst`, `fourstate.rst`, `handoff.rst`, `integration.rst`),
`runs/` (report excerpts, pictures, the table of runs `runs.csv` and their records in
`runs/records/`).
