#!/usr/bin/env python3
"""The four-state check (tests/fourstate/fourstate.py; doc/fourstate.rst): good runs at both
levels, and the cases that must fail.

Each case runs the checker as a program (as `make test-fourstate` does) in its own work folder
under build/fourstate/pytest/, and judges its exit code (0 pass, 1 fail, 2 could not run) and
its FOURSTATE lines:

* both levels pass with their traffic complete (the top with the checker's deposits);
* an input left unknown (the tile's op_valid) reaches the tile's valid outputs;
* a tile whose reset is never released fails without checking anything;
* a top that is never reset has unknown ready and valid outputs;
* a deliberately broken copy of the queue wrapper, given in place of rtl/top/msm_queue.sv
  (tests/cases/fourstate/msm_queue_count_without_reset.sv: the reset of its count removed) makes
  part_ready unknown; the copy must be the wrapper with that one edit;
* each deposit of the checker is still needed: without it the output it names is unknown;
* a run that cannot start (a replacement file that does not exist) exits with 2, not 0.
If the broken copy's edit no longer matches the RTL, its test fails (a check that cannot run is
not a pass).

Usage:
    python3 -m pytest -q tests/test_fourstate.py
"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKER = ROOT / "tests" / "fourstate" / "fourstate.py"
WORK = ROOT / "build" / "fourstate" / "pytest"
TIMEOUT_S = 900

sys.path.insert(0, str(CHECKER.parent))
import fourstate  # noqa: E402


def run(level, *args, name):
    """Run the checker; return (exit code, output)."""
    work = WORK / name
    argv = [sys.executable, str(CHECKER), level, "--work", str(work), *args]
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          errors="replace", timeout=TIMEOUT_S)
    return done.returncode, done.stdout


def unknown_outputs(output):
    """Outputs named by the run's FOURSTATE XSUM lines."""
    return set(re.findall(r"^FOURSTATE XSUM (\w+):", output, re.M))


def assert_fails_on(code, output, expected):
    assert code == 1, f"expected a failing verdict (exit 1), got {code}:\n{output}"
    assert "FOURSTATE FAIL" in output and "FOURSTATE PASS" not in output, output
    found = unknown_outputs(output)
    assert found & set(expected), f"expected unknown {sorted(expected)}, found {sorted(found)}:\n{output}"
    # Each unknown sample names the output, its value and the clock edge.
    assert re.search(r"^FOURSTATE X (%s) = \S+.* at (clk|apb_pclk) edge \d+ \(cycle \d+ after "
                     % "|".join(expected), output, re.M), output


def test_verdict_rules():
    fourstate.self_test()


def test_tile_passes():
    code, output = run("tile", name="tile")
    assert code == 0, output
    assert "fourstate tile: PASS" in output
    assert "32 of 32 reads, 32 of 32 charge products, 16 of 16 partial-sum beats" in output
    assert "FOURSTATE X" not in output


def test_top_passes():
    code, output = run("top", name="top")
    assert code == 0, output
    assert "fourstate top: PASS" in output
    assert "512 grid words loaded, 512 of 512 drain words, 8 particles taken, 16 of 16 result beats" in output
    assert re.search(r"STALL_CYCLES [1-9]\d*", output), "the stall never rose in the interpolation pass"
    for entry in fourstate.DEPOSITS:
        assert f"FOURSTATE DEPOSIT {entry['path']} = 0" in output
    assert "FOURSTATE X" not in output


def test_tile_input_left_unknown_fails():
    code, output = run("tile", "--plusarg", "+fs_x=op_valid", name="tile_x_op_valid")
    assert_fails_on(code, output, ["rd_valid", "acc_valid", "psum_valid"])


def test_tile_reset_never_released_fails():
    code, output = run("tile", "--plusarg", "+fs_hold_reset", name="tile_hold_reset")
    assert code == 1, output
    assert "FOURSTATE FAIL: rst_sync_n was never released, so no edge was checked" in output


def test_top_never_reset_fails():
    code, output = run("top", "--idle", "--plusarg", "+fs_no_reset", name="top_no_reset")
    assert_fails_on(code, output, ["part_ready", "grid_ld_ready", "grid_dr_valid", "res_valid"])


QUEUE = "rtl/top/msm_queue.sv"
BROKEN_QUEUE = "tests/cases/fourstate/msm_queue_count_without_reset.sv"
QUEUE_EDIT = ("      count <= 9'd0;\n", "")


def test_broken_queue_copy_matches_the_wrapper():
    """The broken copy is the wrapper with the one edit (and its header): a stale copy fails."""
    text = (ROOT / QUEUE).read_text()
    old, new = QUEUE_EDIT
    assert text.count(old) == 1, f"the broken copy's edit no longer matches {QUEUE}"
    copy = (ROOT / BROKEN_QUEUE).read_text()
    assert copy.endswith(text.replace(old, new)), f"{BROKEN_QUEUE} is not {QUEUE} with the one edit"
    assert all(line.startswith("//") for line in copy[: len(copy) - len(text.replace(old, new))].splitlines())


def test_top_broken_queue_wrapper_fails():
    code, output = run("top", "--idle", "--replace", f"{QUEUE}={BROKEN_QUEUE}", name="top_broken_queue")
    assert f"{QUEUE} replaced by {BROKEN_QUEUE}" in output, output
    assert_fails_on(code, output, ["part_ready"])


@pytest.mark.parametrize("entry", fourstate.DEPOSITS, ids=[e["path"] for e in fourstate.DEPOSITS])
def test_each_deposit_is_needed(entry):
    code, output = run("top", "--idle", "--omit-deposit", entry["path"], name="omit_" + entry["path"].replace(".", "_"))
    assert_fails_on(code, output, [entry["output"]])


def test_a_run_that_cannot_start_is_not_a_pass():
    code, output = run("top", "--replace", f"{QUEUE}=build/fourstate/pytest/no_such_file.sv", name="cannot_run")
    assert code == 2, output
    assert "COULD NOT RUN" in output
