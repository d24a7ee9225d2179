"""flow/lib/power_breakdown.py on small planted inputs (tests/cases/power_breakdown)."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_breakdown"
SCRIPT = ROOT / "flow" / "lib" / "power_breakdown.py"


def run(tsv, def_name):
    return subprocess.run([sys.executable, str(SCRIPT), "--instances", str(CASES / tsv),
                           "--def", str(CASES / def_name), "--level", "t"],
                          capture_output=True, text=True)


def test_classes_and_total():
    r = run("good.tsv", "small.def")
    assert r.returncode == 0, r.stderr
    lines = {l.split()[0] + (" " + l.split()[1] if l.startswith(("clock", "hold")) else ""): l
             for l in r.stdout.splitlines()[3:]}
    assert lines["clock network"].split()[2] == "1"
    assert float(lines["clock network"].split()[-2]) == 3.0
    assert float(lines["registers"].split()[-2]) == 1.0
    assert float(lines["macros"].split()[-2]) == 5.1
    assert float(lines["hold buffers"].split()[-2]) == 0.02
    assert float(lines["logic"].split()[-2]) == 0.3
    assert float(lines["total"].split()[-1]) == 9.42


def test_unreadable_value_fails():
    r = run("bad_value.tsv", "small.def")
    assert r.returncode == 1
    assert "unreadable" in r.stderr


def test_def_without_nets_fails():
    r = run("good.tsv", "no_nets.def")
    assert r.returncode != 0


def test_missing_file_fails():
    r = run("missing.tsv", "small.def")
    assert r.returncode == 1


def test_header_names_files_relative_to_the_repository():
    # Run from the repository with absolute paths below it (as make does): the header names
    # them relative to it, so that the committed excerpt carries no build machine's path.
    r = subprocess.run([sys.executable, str(SCRIPT), "--instances", str(CASES / "good.tsv"),
                        "--def", str(CASES / "small.def"), "--level", "t"],
                       capture_output=True, text=True, cwd=ROOT)
    assert r.returncode == 0, r.stderr
    head = " ".join(r.stdout.splitlines()[:2])
    assert "from tests/cases/power_breakdown/good.tsv and tests/cases/power_breakdown/small.def" in head
    assert str(ROOT) not in head
