"""Tests of the early and late Liberty views of the top's hand-off (doc/handoff.rst, section
Liberty views): flow/lib/handoff_view_figures.tcl, flow/lib/handoff_views.py and the pair checks of
flow/lib/handoff_check.py.

tests/cases/handoff_views/minmax: two hand-written views of a block, each of whose values differs
from the other's; OpenSTA, reading the early one with read_liberty -min and the late one with
-max, must take the earliest clock-to-output and the hold time from the early view and the latest
clock-to-output and the setup time from the late view. Read without -min and -max (planted), it
does not.

tests/cases/handoff_views/slew_table: a hand-written view whose setup and hold times are tables
indexed by the constrained pin's transition (template msm_check_slew, as handoff_views.py writes
them); OpenSTA, with the data pin's transition set between, on and beyond the index points, must
take the tables' linear interpolation (handoff_views.lookup) and the hand-computed values. Planted:
the same tables under a template indexed by the related pin's transition (wrong_axis.lib), which
the data pin's transition does not move.

tests/cases/handoff_views/block: a small block of ASAP7 cells (an input into two registers, an
input timed as a path delay that ignores the clock latency, a register to the output), its view
written as
flow/lib/abstract.tcl writes a level's (write_timing_model, then handoff_view_figures.tcl in the same
OpenSTA session), the early and the late view written by handoff_views.py, and the level above
timed three ways: flat, with the pair, and with write_timing_model's view alone (planted). The
view session measures the setup and hold at the transitions of view_check_slews_ps, and the level
above drives the block's data inputs with a 120 ps transition, between two of them. The pair must
give flat timing's slacks within 1 ps at both ports; the single view does not, and neither does
the pair written from the figures at the view's 20 ps alone (planted, scalar setup and hold).
The pair written with --above-derates 0.95 1.05 (clock-to-output divided by the level above's
derates), timed with those derates on the block's cell, must match flat timing the same way; the
derated pair timed so (planted, the derates counted twice) does not.

tests/cases/handoff_views/planted: tables.tsv, the figures of good.tsv with the setup and hold at
five more input transitions (a pair with tables, which must pass the pair checks and the check
against the plain view, and fail it with a table below the plain view's figure at 20 ps), and
tables_missing.tsv, one of them left out; figure files and view pairs with one fault each, which
handoff_views.py and handoff_check.py must refuse; and two plain views beside a pair written from
view.lib (a level whose plain view stays in the hand-off beside its pair, as the tile's): one with
a clock tree path 2 ps later than view.lib's (plain_other_view.lib, not the view the pair was
written from), one with a setup time 20 ps above view.lib's and so above the pair's derated one
(plain_setup_above.lib).

The timing sessions need OpenSTA (sta), OpenROAD (openroad) and the ASAP7 Liberty files of ORFS
(FLOW_HOME, by default /opt/orfs/flow); a test whose tool is missing fails.
"""

from __future__ import annotations

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "lib"))
import handoff_check  # noqa: E402
import handoff_views  # noqa: E402

CASES = ROOT / "tests" / "cases" / "handoff_views"
PLANTED = CASES / "planted"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [NLDM / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        NLDM / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
TOLERANCE = 1.0


def tool(name: str) -> str:
    path = shutil.which(name)
    assert path, f"{name} is not on PATH: the test cannot run"
    return path


def sta(script: Path, env: dict, cwd: Path) -> str:
    result = subprocess.run([tool("sta"), "-no_splash", "-threads", "1", "-exit", str(script)],
                            env=dict(os.environ, **env), cwd=cwd, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


# ---------------------------------------------------------------------------------------------
# Which view OpenSTA takes for which check
# ---------------------------------------------------------------------------------------------

def view_values(read: str, tmp_path: Path) -> dict[tuple[str, str], float]:
    out = sta(CASES / "minmax" / "run.tcl", {"MM_READ": read}, tmp_path)
    values = {}
    for min_max, pin, value in re.findall(r"^VIEW (\w+) (\w+) ([-\d.]+)$", out, re.M):
        values[(min_max, pin)] = float(value)
    return values


def used_as_pair(values: dict[tuple[str, str], float]) -> bool:
    """The early view for hold and the earliest clock-to-output, the late view for setup and the
    latest clock-to-output (the values of tests/cases/handoff_views/minmax)."""
    return values == {("max", "dout"): 500.0, ("min", "dout"): 200.0,
                      ("max", "d"): 33.0, ("min", "d"): 22.0}


def test_min_max_read_gives_early_view_for_hold_late_for_setup(tmp_path):
    values = view_values("min_max", tmp_path)
    assert used_as_pair(values), values


def test_plain_read_is_not_a_pair(tmp_path):
    # Planted: both views read without -min and -max; the netlist takes one of them for both.
    values = view_values("plain", tmp_path)
    assert values and not used_as_pair(values), values


# ---------------------------------------------------------------------------------------------
# Setup and hold tables indexed by the data pin's transition
# ---------------------------------------------------------------------------------------------

SLEW_TABLE = CASES / "slew_table"
TABLE_SLEWS = (10, 15, 20, 60, 240, 320, 400)


def table_times(lib: str, tmp_path: Path) -> dict[tuple[int, str], tuple[float, float]]:
    out = sta(SLEW_TABLE / "run.tcl", {"ST_LIB": str(SLEW_TABLE / lib),
                                       "ST_SLEWS": " ".join(str(s) for s in TABLE_SLEWS)}, tmp_path)
    return {(int(slew), rf): (float(setup), float(hold))
            for slew, rf, setup, hold in re.findall(r"^TIME (\d+) (\w+) ([-\d.]+) ([-\d.]+)$",
                                                    out, re.M)}


def expected_times(lib: str) -> dict[tuple[int, str], tuple[float, float]]:
    """The tables of a hand-written view at TABLE_SLEWS, interpolated and extrapolated linearly."""
    arcs, _, _ = handoff_views.liberty_arcs((SLEW_TABLE / lib).read_text().split("\n"))
    table = {(a.check, a.rf): a for a in arcs}
    return {(s, rf): tuple(handoff_views.lookup(table[(c, rf)].index, table[(c, rf)].values, s)
                           for c in ("setup", "hold"))
            for s in TABLE_SLEWS for rf in ("rise", "fall")}


def test_tables_follow_the_data_pin_transition(tmp_path):
    found = table_times("table.lib", tmp_path)
    expected = expected_times("table.lib")
    assert set(found) == set(expected), found
    for key, values in expected.items():
        assert found[key] == pytest.approx(values, abs=0.01), (key, found[key], values)
    # By hand: setup rise 47 + (55 - 47) * 20 / 40 at 60 ps, 70 + (95 - 70) * 80 / 160 at 240 ps,
    # 95 + (95 - 70) * 80 / 160 beyond the last point (400 ps); hold fall 33 - 2 * 5 / 10 at 15 ps.
    assert found[(60, "rise")][0] == pytest.approx(51.0, abs=0.01)
    assert found[(240, "rise")][0] == pytest.approx(82.5, abs=0.01)
    assert found[(400, "rise")][0] == pytest.approx(107.5, abs=0.01)
    assert found[(15, "fall")][1] == pytest.approx(34.0, abs=0.01)


def test_table_on_the_wrong_axis_is_seen_to_fail(tmp_path):
    # Planted: the tables indexed by the clock's transition; the data pin's does not move them.
    found = table_times("wrong_axis.lib", tmp_path)
    expected = expected_times("wrong_axis.lib")
    assert found and any(abs(found[k][0] - v[0]) > 1.0 for k, v in expected.items()), found


# ---------------------------------------------------------------------------------------------
# The small block: views against flat timing
# ---------------------------------------------------------------------------------------------

@pytest.fixture(scope="module")
def block(tmp_path_factory):
    for lib in LIBS:
        assert lib.is_file(), f"{lib} is missing: the test cannot run"
    out = tmp_path_factory.mktemp("block")
    env = {"HV_LIBS": " ".join(str(l) for l in LIBS), "HV_CASE": str(CASES / "block"),
           "HV_OUT": str(out), "HV_ROOT": str(ROOT), "MSM_VIEW_FIGURES": str(out / "blk.figures.tsv"),
           "DESIGN_NAME": "blk", "CORNERS": "slow"}
    sta(CASES / "block" / "view.tcl", env, out)
    assert handoff_views.main(["write", "--lib", str(out / "blk.lib"), "--figures",
                               str(out / "blk.figures.tsv"), "--early", str(out / "blk_early.lib"),
                               "--late", str(out / "blk_late.lib")]) == 0
    # The planted pair: the same figures without the other transitions' rows.
    figures = (out / "blk.figures.tsv").read_text()
    assert "\ninput_slew\t" in figures, "no figures at other input transitions"
    (out / "blk_scalar.figures.tsv").write_text(
        "\n".join(l for l in figures.split("\n") if not l.startswith("input_slew\t")))
    assert handoff_views.main(["write", "--lib", str(out / "blk.lib"), "--figures",
                               str(out / "blk_scalar.figures.tsv"), "--early",
                               str(out / "blk_scalar_early.lib"), "--late",
                               str(out / "blk_scalar_late.lib")]) == 0
    # The pair for a level above that derates the block's cell as any other.
    assert handoff_views.main(["write", "--lib", str(out / "blk.lib"), "--figures",
                               str(out / "blk.figures.tsv"), "--early", str(out / "blk_above_early.lib"),
                               "--late", str(out / "blk_above_late.lib"),
                               "--above-derates", "0.95", "1.05"]) == 0
    slacks = {}
    for kind in ("flat", "pair", "scalar_pair", "single", "above_pair", "pair_twice"):
        text = sta(CASES / "block" / "time.tcl", dict(env, HV_KIND=kind), out)
        found = re.findall(r"^SLACK (\w+) ([-\d.]+|none) ([-\d.]+|none)$", text, re.M)
        assert len(found) == 3, text
        slacks[kind] = {(port, check): None if value == "none" else float(value)
                        for port, setup, hold in found
                        for check, value in (("setup", setup), ("hold", hold))}
    return out, slacks


def differences(slacks: dict, kind: str) -> dict[tuple[str, str], float]:
    """View minus flat slack at each port and check (positive: the view is kinder); a check
    that has no path in one of the two is a difference of its own."""
    found = {}
    for key, flat in slacks["flat"].items():
        view = slacks[kind][key]
        if flat is None or view is None:
            found[key] = 0.0 if flat is None and view is None else float("inf")
        else:
            found[key] = view - flat
    return found


def test_pair_matches_flat_timing(block):
    _, slacks = block
    found = differences(slacks, "pair")
    # Setup follows the input transition; hold keeps its largest requirement over the
    # transitions (handoff_views.py), so at the 120 ps edge it may only be pessimistic.
    assert all(abs(v) <= TOLERANCE for (port, check), v in found.items() if check == "setup"), found
    assert all(v <= TOLERANCE for (port, check), v in found.items() if check == "hold"), found
    # rin: a path delay that ignores the clock latency; no hold path (false).
    assert slacks["flat"][("rin", "setup")] is not None and slacks["flat"][("rin", "hold")] is None


def test_above_derates_pair_matches_flat_timing(block):
    # The pair whose clock-to-output the level above's 5% derates restore: timed with the
    # derates on the block's cell, as flat timing within the tolerance (hold may only be
    # pessimistic, as for the pair above).
    _, slacks = block
    found = differences(slacks, "above_pair")
    assert all(abs(v) <= TOLERANCE for (port, check), v in found.items() if check == "setup"), found
    assert all(v <= TOLERANCE for (port, check), v in found.items() if check == "hold"), found


def test_above_derates_pair_differs_from_the_derated_pair(block):
    # The clock-to-output of the two pairs differ by the derate (so the test above can fail):
    # the derated pair timed with the level above's derates would count them twice.
    out, _ = block
    derated = handoff_views.liberty_arcs((out / "blk_late.lib").read_text().split("\n"))[0]
    above = handoff_views.liberty_arcs((out / "blk_above_late.lib").read_text().split("\n"))[0]
    outputs = [(a, b) for a, b in zip(derated, above) if a.kind != "input"]
    assert outputs, derated
    for a, b in outputs:
        # Every value of the late table is the derated pair's divided by the late derate.
        assert a.values and all(y == pytest.approx(x / 1.05, abs=1e-3)
                                for x, y in zip(a.values, b.values)), (a, b)
        assert a.values[0] - b.values[0] > 1.0, (a, b)


def test_pair_with_derates_twice_is_seen_to_fail(block):
    # Planted: the derated pair timed with the level above's derates on the block's cell too.
    _, slacks = block
    found = differences(slacks, "pair_twice")
    assert any(abs(v) > TOLERANCE for v in found.values()), found


def test_above_derates_need_early_below_late(tmp_path, capsys):
    assert handoff_views.main(["write", "--lib", str(PLANTED / "view.lib"), "--figures",
                               str(PLANTED / "good.tsv"), "--early", str(tmp_path / "e.lib"),
                               "--late", str(tmp_path / "l.lib"),
                               "--above-derates", "1.05", "0.95"]) == 1
    assert "above the late one" in capsys.readouterr().err


def test_pair_has_setup_and_hold_tables(block):
    out, _ = block
    arcs, _, _ = handoff_views.liberty_arcs((out / "blk_late.lib").read_text().split("\n"))
    checks = [a for a in arcs if a.kind == "input"]
    assert checks and all(a.index == [10.0, 20.0, 40.0, 80.0, 160.0, 320.0] for a in checks), checks


def test_pair_hold_tables_keep_the_largest_requirement(block):
    # Hold takes no credit for a slower edge: every entry of a hold table is the table's
    # largest figure, and the block's figures do fall with the edge (so the test can fail).
    out, _ = block
    arcs, _, _ = handoff_views.liberty_arcs((out / "blk_late.lib").read_text().split("\n"))
    holds = [a for a in arcs if a.kind == "input" and a.check == "hold"]
    # Over the data pin's transition (index_1) each column of the table over the clock pin's
    # transition (index_2) is constant.
    columns = [[a.values[i::len(a.index2)] for i in range(len(a.index2))] for a in holds]
    assert holds and all(a.index2 for a in holds), holds
    assert all(len(set(c)) == 1 for table in columns for c in table), columns
    _, tables = handoff_views.slew_tables(handoff_views.read_figures((out / "blk.figures.tsv").read_text()))
    measured = [t for key, t in tables.items() if key[5] == "hold"]
    assert any(len(set(round(v, 3) for v in t.values())) > 1 for t in measured), measured


def test_scalar_pair_is_seen_to_fail(block):
    # Planted: the pair's setup and hold at the view's 20 ps alone, against the 120 ps edge.
    _, slacks = block
    found = differences(slacks, "scalar_pair")
    assert any(v > TOLERANCE for v in found.values()), found


def test_single_view_is_seen_to_fail(block):
    # Planted: write_timing_model's view alone, no derates and one clock-to-output.
    _, slacks = block
    found = differences(slacks, "single")
    assert any(v > TOLERANCE for v in found.values()), found


def test_pair_of_the_block_is_a_pair(block):
    out, _ = block
    assert handoff_views.check_pair((out / "blk_early.lib").read_text(),
                                    (out / "blk_late.lib").read_text()) == []


# ---------------------------------------------------------------------------------------------
# A block with routed nets: the inputs through the driving cell, the outputs at several loads
# ---------------------------------------------------------------------------------------------

RC_BLOCK = CASES / "rc_block"
NEW_ROWS = ("output_load\t", "output_slew\t", "clock_slew\t", "input_clock\t", "output_clock\t",
            "input_driven\t", "drive\t", "pin_cap\t")


@pytest.fixture(scope="module")
def rc_block(tmp_path_factory):
    for lib in LIBS:
        assert lib.is_file(), f"{lib} is missing: the test cannot run"
    out = tmp_path_factory.mktemp("rc_block")
    env = {"HV_LIBS": " ".join(str(l) for l in LIBS), "HV_CASE": str(RC_BLOCK),
           "HV_OUT": str(out), "HV_ROOT": str(ROOT),
           "MSM_VIEW_FIGURES": str(out / "rcb.figures.tsv"), "DESIGN_NAME": "rcb",
           "CORNERS": "slow"}
    sta(RC_BLOCK / "view.tcl", env, out)
    assert handoff_views.main(["write", "--require", " ".join(handoff_views.REQUIREMENTS),
                               "--lib", str(out / "rcb.lib"), "--figures",
                               str(out / "rcb.figures.tsv"), "--early", str(out / "rcb_early.lib"),
                               "--late", str(out / "rcb_late.lib")]) == 0
    # The planted pair: the figures as the previous writer had them (no loads, no clock
    # transitions, no driving cell).
    figures = (out / "rcb.figures.tsv").read_text()
    assert all(f"\n{row}" in figures for row in NEW_ROWS), "rows missing from the figures"
    (out / "old.figures.tsv").write_text(
        "\n".join(l for l in figures.split("\n") if not l.startswith(NEW_ROWS)))
    assert handoff_views.main(["write", "--lib", str(out / "rcb.lib"), "--figures",
                               str(out / "old.figures.tsv"), "--early", str(out / "old_early.lib"),
                               "--late", str(out / "old_late.lib")]) == 0
    slacks = {}
    for kind, stem in (("flat", "rcb"), ("pair", "rcb"), ("pair", "old")):
        text = sta(RC_BLOCK / "time.tcl", dict(env, HV_KIND=kind, HV_PAIR=stem), out)
        found = re.findall(r"^SLACK (\w+) ([-\d.]+) ([-\d.]+)$", text, re.M)
        assert len(found) == 2, text
        slacks[kind if kind == "flat" else stem] = {
            (port, check): float(value) for port, setup, hold in found
            for check, value in (("setup", setup), ("hold", hold))}
    return out, slacks


def test_rc_pair_input_hold_through_the_driving_cell(rc_block):
    # The input's hold is measured through the SDC's driving cell and raised by that cell's delay
    # into the pin's lumped capacitance: the level above's slack equals flat timing's.
    _, slacks = rc_block
    found = differences(slacks, "rcb")
    assert abs(found[("din", "hold")]) <= TOLERANCE, found


def test_rc_pair_is_not_kinder_but_at_the_output_hold(rc_block):
    # Setup at both ports may only be pessimistic (the lumped pin delays the level above's input
    # arrival; the outputs' tables are measured with the load lumped at the port, which the
    # level above's 1 kOhm net shields in part). For the same reason the earliest arrival at the
    # output is up to 3 ps late at the level above's 20 fF behind 1 kOhm.
    _, slacks = rc_block
    found = differences(slacks, "rcb")
    assert found[("din", "setup")] <= TOLERANCE and found[("dout", "setup")] <= TOLERANCE, found
    assert found[("dout", "hold")] <= 3.0, found


def test_rc_pair_has_load_and_clock_tables(rc_block):
    out, _ = rc_block
    arcs, _, _ = handoff_views.liberty_arcs((out / "rcb_late.lib").read_text().split("\n"), True)
    outputs = [a for a in arcs if a.kind == "output"]
    slews = [a for a in arcs if a.kind == "output_slew"]
    checks = [a for a in arcs if a.kind == "input"]
    # Clock-to-output over the clock pin's transition and the pin's capacitance (12 fF) plus the
    # loads; the output transition over the same loads; setup and hold over both transitions.
    assert outputs and all(a.index == [10.0, 20.0, 40.0, 80.0, 160.0, 320.0] and
                           a.index2 == [12.0, 17.0, 22.0, 32.0, 52.0, 92.0] for a in outputs), outputs
    assert slews and all(a.index == [12.0, 17.0, 22.0, 32.0, 52.0, 92.0] for a in slews), slews
    assert checks and all(a.index2 == [10.0, 20.0, 40.0, 80.0, 160.0, 320.0] for a in checks), checks
    early = (out / "rcb_early.lib").read_text()
    late = (out / "rcb_late.lib").read_text()
    assert handoff_views.check_pair(early, late) == []
    assert handoff_views.check_plain_pair((out / "rcb.lib").read_text(), early, late) == []
    # The early view's input capacitances are the nets' min (the level above's early analysis),
    # the late view's write_timing_model's max: 46.40 and 46.65 fF at d.
    early_caps = handoff_views.liberty_arcs(early.split("\n"))[1]
    late_caps = handoff_views.liberty_arcs(late.split("\n"))[1]
    plain_caps = handoff_views.liberty_arcs((out / "rcb.lib").read_text().split("\n"))[1]
    assert late_caps == plain_caps and early_caps["d"] < late_caps["d"] - 0.2, (early_caps, late_caps)
    assert early_caps["q"] == late_caps["q"], (early_caps, late_caps)
    # Planted: an early view whose input capacitance lies above the plain view's.
    planted_early = early.replace(f"capacitance : {early_caps['d']:.4f};", "capacitance : 50.0000;")
    assert planted_early != early
    faults = handoff_views.check_plain_pair((out / "rcb.lib").read_text(), planted_early, late)
    assert faults and "d: capacitance 50.0 in the early view" in faults[0], faults
    # The latest clock-to-output grows with the clock's transition and with the load.
    for a in outputs:
        rows = [a.values[i * 6:(i + 1) * 6] for i in range(6)]
        assert all(r == sorted(r) for r in rows) and rows[-1][0] > rows[0][0], rows


def test_rc_old_pair_is_seen_to_fail(rc_block):
    # Planted: the pair written as before, from the figures without the rows of the loads, the
    # clock transitions and the driving cell: kinder than flat timing for hold at the input and
    # for setup at the output by more than 10 ps.
    _, slacks = rc_block
    found = differences(slacks, "old")
    assert found[("din", "hold")] > 10.0 and found[("dout", "setup")] > 10.0, found


def test_rc_missing_rows_are_refused(rc_block, capsys):
    # The hand-off requires every kind of figure: without them the writer stops.
    out, _ = rc_block
    assert handoff_views.main(["write", "--require", " ".join(handoff_views.REQUIREMENTS),
                               "--lib", str(out / "rcb.lib"), "--figures",
                               str(out / "old.figures.tsv"), "--early", str(out / "x_early.lib"),
                               "--late", str(out / "x_late.lib")]) == 1
    err = capsys.readouterr().err
    assert "no figures for load tables" in err and "no figures for driven" in err, err


# ---------------------------------------------------------------------------------------------
# Planted figures and pairs
# ---------------------------------------------------------------------------------------------

def write(figures: str, tmp_path: Path) -> int:
    return handoff_views.main(["write", "--lib", str(PLANTED / "view.lib"), "--figures",
                               str(PLANTED / figures), "--early", str(tmp_path / "e.lib"),
                               "--late", str(tmp_path / "l.lib")])


def test_good_figures_write_a_pair(tmp_path):
    assert write("good.tsv", tmp_path) == 0
    early, late = (tmp_path / "e.lib").read_text(), (tmp_path / "l.lib").read_text()
    assert handoff_views.check_pair(early, late) == []
    assert "library (blk_early)" in early and "library (blk_late)" in late


def test_table_figures_write_a_pair_with_tables(tmp_path):
    assert write("tables.tsv", tmp_path) == 0
    early, late = (tmp_path / "e.lib").read_text(), (tmp_path / "l.lib").read_text()
    assert handoff_views.check_pair(early, late) == []
    assert "variable_1 : constrained_pin_transition;" in late
    arcs, _, _ = handoff_views.liberty_arcs(late.split("\n"))
    setup = {a.rf: a for a in arcs if a.check == "setup"}
    assert setup["rise"].index == [10.0, 20.0, 40.0, 80.0, 160.0, 320.0]
    # At the view's 20 ps the table is the derated figure measured there; at 160 ps the row's.
    assert handoff_views.lookup(setup["rise"].index, setup["rise"].values, 20.0) == pytest.approx(22.13707)
    assert handoff_views.lookup(setup["rise"].index, setup["rise"].values, 160.0) == pytest.approx(36.13707)
    report = handoff_check.Report()
    handoff_check.check_plain(PLANTED / "view.lib", tmp_path / "e.lib", tmp_path / "l.lib", report)
    assert report.failed == 0, report.lines


def test_table_below_the_plain_view_is_seen_to_fail(tmp_path):
    # Planted: the setup table's value at the view's 20 ps below the plain view's figure.
    assert write("tables.tsv", tmp_path) == 0
    for name in ("e.lib", "l.lib"):
        path = tmp_path / name
        text = path.read_text()
        assert text.count("22.13707") == 1
        path.write_text(text.replace("22.13707", "10.00000"))
    report = handoff_check.Report()
    handoff_check.check_plain(PLANTED / "view.lib", tmp_path / "e.lib", tmp_path / "l.lib", report)
    assert report.failed == 1 and "below the plain view's" in report.lines[-1], report.lines


@pytest.mark.parametrize("name, message", [
    ("tables_missing.tsv", "no figure at 160 ps"),
    ("plain_differs.tsv", "differs from the view's"),
    ("missing.tsv", "no figure"),
    ("extra.tsv", "arcs the view does not have"),
    ("truncated.tsv", "truncated"),
    ("early_after_late.tsv", "after the latest"),
])
def test_planted_figures_fail(tmp_path, capsys, name, message):
    assert write(name, tmp_path) == 1
    assert message in capsys.readouterr().err
    assert not (tmp_path / "e.lib").exists()


@pytest.mark.parametrize("name, message", [
    ("pair_late_same_library.lib", "one would replace the other"),
    ("pair_late_checks_differ.lib", "in the early view"),
    ("pair_late_earlier.lib", "later than the late view's"),
])
def test_planted_pairs_fail(name, message):
    faults = handoff_views.check_pair((PLANTED / "pair_early.lib").read_text(),
                                      (PLANTED / name).read_text())
    assert faults and any(message in f for f in faults), faults


def test_pair_against_the_plain_view(tmp_path):
    assert write("good.tsv", tmp_path) == 0
    early, late = tmp_path / "e.lib", tmp_path / "l.lib"
    report = handoff_check.Report()
    handoff_check.check_plain(PLANTED / "view.lib", early, late, report)
    assert report.failed == 0, report.lines
    for name, message in (("plain_other_view.lib", "outside the check and clock-to-output values, "
                           "first at line 55"),
                          ("plain_setup_above.lib", "below the plain view's 36.43")):
        report = handoff_check.Report()
        handoff_check.check_plain(PLANTED / name, early, late, report)
        assert report.failed == 1 and message in report.lines[-1], report.lines


def test_handoff_check_pair_read(tmp_path):
    tool("openroad")
    report = handoff_check.Report()
    handoff_check.check_pair("blk", PLANTED / "pair_early.lib", PLANTED / "pair_late.lib", "", 120,
                             report)
    assert report.failed == 0, report.lines
    # Planted: the late view named as the early one; one library replaces the other.
    report = handoff_check.Report()
    handoff_check.check_pair("blk", PLANTED / "pair_early.lib",
                             PLANTED / "pair_late_same_library.lib", "", 120, report)
    assert report.failed == 2, report.lines


def test_handoff_check_self_test_sees_the_pair_faults():
    tool("openroad")
    assert handoff_check.self_test("", 120) == []


def test_margin_moves_every_value_the_less_kind_way(tmp_path):
    # A margin of 3 ps: setup and hold 3 ps larger, the latest clock-to-output 3 ps later and the
    # earliest 3 ps earlier than without; a negative margin is refused.
    lib = (PLANTED / "view.lib").read_text()
    figures = handoff_views.read_figures((PLANTED / "good.tsv").read_text())
    plain, _ = handoff_views.write_views(lib, figures, 0.01, "view.lib")
    moved, _ = handoff_views.write_views(lib, figures, 0.01, "view.lib", margin=3.0)
    for role, sign in (("early", -1.0), ("late", 1.0)):
        before = handoff_views.liberty_arcs(plain[role].split("\n"))[0]
        after = handoff_views.liberty_arcs(moved[role].split("\n"))[0]
        for a, b in zip(before, after):
            step = 3.0 if a.kind == "input" else sign * 3.0
            assert b.values == pytest.approx([v + step for v in a.values]), (role, a, b)
    with pytest.raises(handoff_views.ViewError, match="less kind"):
        handoff_views.write_views(lib, figures, 0.01, "view.lib", margin=-1.0)


def test_early_capacitance_and_supply_pins(tmp_path):
    # With the input nets' capacitance in the figures, the early view takes the min; a supply pin
    # (an input without capacitance and without a figure) keeps its 0, a signal input without a
    # figure is refused.
    lib = (PLANTED / "view.lib").read_text().replace(
        '    pin("clk") {', '    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n'
        '    }\n    pin("clk") {', 1)
    figures = handoff_views.read_figures((PLANTED / "good.tsv").read_text())
    figures[("pin_cap", "clk")] = (0.45, 0.5199)
    figures[("pin_cap", "d")] = (0.47, 0.5199)
    texts, _ = handoff_views.write_views(lib, figures, 0.01, "view.lib")
    early = handoff_views.liberty_arcs(texts["early"].split("\n"))[1]
    late = handoff_views.liberty_arcs(texts["late"].split("\n"))[1]
    assert early["clk"] == 0.45 and early["d"] == 0.47 and early["VDD"] == 0.0, early
    assert late["clk"] == 0.5199 and late["d"] == 0.5199, late
    del figures[("pin_cap", "d")]
    with pytest.raises(handoff_views.ViewError, match="d: no capacitance figure"):
        handoff_views.write_views(lib, figures, 0.01, "view.lib")


# ---------------------------------------------------------------------------------------------
# The tile's pair is written for the top's derates
# ---------------------------------------------------------------------------------------------

def pair_derates(makefile: str) -> tuple[float, float]:
    found = re.search(r"^TILE_PAIR_DERATES\s*:=\s*([\d.]+)\s+([\d.]+)\s*$", makefile, re.M)
    assert found, "no TILE_PAIR_DERATES in the Makefile"
    return float(found.group(1)), float(found.group(2))


def sdc_cell_derates(sdc: str) -> tuple[float, float]:
    """The SDC's cell delay derates on every cell (the calls without an object list)."""
    early = re.search(r"^set_timing_derate\s+-early\s+-cell_delay\s+([\d.]+)\s*$", sdc, re.M)
    late = re.search(r"^set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)\s*$", sdc, re.M)
    assert early and late, "no cell delay derates on every cell in the SDC"
    return float(early.group(1)), float(late.group(1))


def test_tile_pair_derates_are_the_top_sdc_ones():
    makefile = (ROOT / "Makefile").read_text()
    for mode in ("func", "scan_shift"):
        sdc = (ROOT / "constraints" / f"surat_msm.{mode}.sdc").read_text()
        assert pair_derates(makefile) == sdc_cell_derates(sdc), mode


def test_tile_pair_derates_differing_from_the_sdc_are_seen():
    # Planted: a Makefile whose derates are not the SDC's.
    sdc = (ROOT / "constraints" / "surat_msm.func.sdc").read_text()
    assert pair_derates("TILE_PAIR_DERATES := 0.90 1.10\n") != sdc_cell_derates(sdc)
