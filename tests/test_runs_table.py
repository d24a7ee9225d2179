#!/usr/bin/env python3
"""The table of runs (runs/runs.csv) passes its checker, and the checker is seen to fail.

runs/records/index.py checks the table against the run records in runs/records/. Here it runs, as
make test-runs-table runs it:

* on the repository's table and records, which must pass;
* on tests/cases/runs_table/good (a small table and its records), which must pass;
* on tests/cases/runs_table/bad, a planted bad table, which must fail and name every planted
  fault (a figure that does not parse, a cell count that is not whole, an unknown level, a date
  out of form, a record that does not name its row's commit, a missing record, a commit that the
  repository does not have, a run dated after the commit that records it, a record with no row);
* on copies of the good case in a temporary folder with one fault planted in each, which must
  each fail with their own line.

Usage:
    python3 -m pytest -q tests/test_runs_table.py
"""

import csv
import io
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
INDEX = ROOT / "runs" / "records" / "index.py"
CASES = ROOT / "tests" / "cases" / "runs_table"


def check(table=None, records=None, *extra):
    """Exit status and output of the checker on a table and its records folder."""
    command = [sys.executable, str(INDEX)]
    if table is not None:
        command += ["--table", str(table), "--records", str(records)]
    command += list(extra)
    run = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    return run.returncode, run.stdout + run.stderr


def copy_good(tmp_path):
    """A copy of the good case; returns its table and records folder."""
    folder = tmp_path / "case"
    shutil.copytree(CASES / "good", folder)
    return folder / "runs.csv", folder / "records"


def test_repository_table_passes():
    status, out = check()
    assert status == 0, out
    assert "runs table: PASS" in out
    assert "FAIL" not in out


def test_repository_table_lists_every_record():
    status, out = check(None, None, "--list")
    assert status == 0, out
    listed = {line.strip() for line in out.splitlines() if line.startswith("records/")}
    on_disk = {f"records/{p.name}" for p in (ROOT / "runs" / "records").glob("[0-9]*.rst")}
    assert on_disk and listed == on_disk


def test_good_case_passes():
    status, out = check(CASES / "good" / "runs.csv", CASES / "good" / "records")
    assert status == 0, out
    assert "runs table: PASS (3 rows, 2 records)" in out


def test_planted_bad_table_fails():
    status, out = check(CASES / "bad" / "runs.csv", CASES / "bad" / "records")
    assert status == 1, out
    expected = [
        "runs.csv:4: wns_ps 'n/a' is not a decimal number",
        "runs.csv:5: cells '50593.5' is not a whole number",
        "runs.csv:6: level 'top' is not one of",
        "runs.csv:7: date '22/12/2026' is not YYYY-MM-DD",
        "runs.csv:8: record records/001-example.rst does not name commit 3175c3f",
        "runs.csv:9: record records/003-missing.rst does not exist",
        "runs.csv:9: commit abcdef0 is not in the repository",
        "runs.csv:10: date 2026-12-22 21:04 is later than commit 59307a6",
        "002-orphan.rst: record has no row in",
    ]
    for text in expected:
        assert text in out, f"{text!r} not in:\n{out}"
    assert "runs table: FAIL (9 problems" in out


def edit_row(table, index, column, value):
    """Set one cell of data row index (0 is the first row under the header)."""
    lines = table.read_text().splitlines()
    header = next(i for i, line in enumerate(lines) if not line.startswith("#"))
    row = next(csv.reader([lines[header + 1 + index]]))
    columns = next(csv.reader([lines[header]]))
    row[columns.index(column)] = value
    out = io.StringIO()
    csv.writer(out, lineterminator="").writerow(row)
    lines[header + 1 + index] = out.getvalue()
    table.write_text("\n".join(lines) + "\n")


def plant_header(table, records):
    text = table.read_text().replace(",result\n", ",result,extra\n")
    table.write_text(text)


def plant_short_row(table, records):
    lines = table.read_text().splitlines()
    lines[-1] = lines[-1].rsplit(",", 1)[0]
    table.write_text("\n".join(lines) + "\n")


def plant_stage(table, records):
    edit_row(table, 0, "stage", "placed")


def plant_overflow(table, records):
    edit_row(table, 1, "grt_overflow", "-1")


def plant_commit_form(table, records):
    edit_row(table, 0, "commit", "HEAD~3")


def plant_record_name(table, records):
    edit_row(table, 0, "record", "records/example.rst")


def plant_empty_result(table, records):
    edit_row(table, 0, "result", " ")


def plant_orphan(table, records):
    (records / "003-orphan.rst").write_text("003: Orphan\n===========\n")


def plant_duplicate_number(table, records):
    (records / "001-another.rst").write_text("001: Another\n============\n")


def plant_no_title(table, records):
    path = records / "001-example.rst"
    path.write_text(path.read_text().replace("=============================\n", "", 2))


def plant_short_underline(table, records):
    path = records / "002-second-example.rst"
    path.write_text(path.read_text().replace("=============================\n", "======\n", 1))


def plant_missing_record(table, records):
    (records / "002-second-example.rst").unlink()


def plant_unnamed_commit(table, records):
    path = records / "001-example.rst"
    path.write_text(path.read_text().replace("59307a6", "the first placed run"))


def plant_unknown_commit(table, records):
    edit_row(table, 0, "commit", "0000000")


def plant_late_date(table, records):
    edit_row(table, 0, "date", "2026-12-22 01:40")


def plant_no_rows(table, records):
    lines = table.read_text().splitlines()
    header = next(i for i, line in enumerate(lines) if not line.startswith("#"))
    table.write_text("\n".join(lines[:header + 1]) + "\n")


PLANTS = [
    (plant_header, "columns ["),
    (plant_short_row, "12 cells, expected 13"),
    (plant_stage, "stage 'placed' is not one of"),
    (plant_overflow, "grt_overflow '-1' is not a whole number"),
    (plant_commit_form, "commit 'HEAD~3' is not 7 to 40 hex digits"),
    (plant_record_name, "record 'records/example.rst' is not records/NNN-short-name.rst"),
    (plant_empty_result, "result is empty"),
    (plant_orphan, "003-orphan.rst: record has no row in"),
    (plant_duplicate_number, "record number 001 is used by 001-another.rst, 001-example.rst"),
    (plant_no_title, "001-example.rst: does not open with a title"),
    (plant_short_underline, "002-second-example.rst: does not open with a title"),
    (plant_missing_record, "record records/002-second-example.rst does not exist"),
    (plant_unnamed_commit, "record records/001-example.rst does not name commit 59307a6"),
    (plant_unknown_commit, "commit 0000000 is not in the repository"),
    (plant_late_date, "date 2026-12-22 01:40 is later than commit 59307a6"),
    (plant_no_rows, "no rows"),
]


@pytest.mark.parametrize("plant,expected", PLANTS, ids=[p.__name__ for p, _ in PLANTS])
def test_planted_fault_fails(tmp_path, plant, expected):
    table, records = copy_good(tmp_path)
    plant(table, records)
    status, out = check(table, records)
    assert status == 1, out
    assert expected in out, f"{expected!r} not in:\n{out}"
    assert "runs table: FAIL" in out
