#!/usr/bin/env python3
"""Check the table of runs (runs/runs.csv) against the run records (runs/records/NNN-*.rst).

The table has comment lines (starting with '#') at the top, then a header line with the columns
in COLUMNS, then one row per run. The check fails (exit status 1) when:

* a column is missing, extra or out of order;
* a row's level, stage, date or commit is not in its form, or a figure does not parse
  (decimal numbers in ps and um2, whole numbers for overflow, DRC count and cells; an empty cell
  means no figure);
* a row's record file does not exist, or its name is not records/NNN-short-name.rst;
* a record file in the records folder has no row in the table, or two record files share a number;
* a record does not name the commit of one of its rows, or has no title;
* a row's commit is not in the repository, or the row's date is later than the commit's (a run
  is recorded by a commit made after it); only where git and the repository are at hand,
  --no-git skips both.

Usage:
    python3 runs/records/index.py                       the repository's table and records
    python3 runs/records/index.py --table T --records D another table and records folder
    python3 runs/records/index.py --list                also list the records and their rows

Run by make test-runs-table (tests/test_runs_table.py), which also runs it on planted bad tables.
"""

import argparse
import csv
import datetime
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

COLUMNS = ["level", "stage", "wns_ps", "tns_ps", "hold_ps", "grt_overflow", "drc_count",
           "die_area_um2", "cells", "commit", "date", "record", "result"]
LEVELS = {"msm_tile", "surat_msm", "both"}
STAGES = {"synth", "floorplan", "place", "cts", "route", "eco", "final", "signoff", "checks",
          "flat"}
DECIMAL = ["wns_ps", "tns_ps", "hold_ps", "die_area_um2"]
WHOLE = ["grt_overflow", "drc_count", "cells"]
RECORD_NAME = re.compile(r"^records/(\d{3})-[a-z0-9]+(?:-[a-z0-9]+)*\.rst$")
RECORD_FILE = re.compile(r"^(\d{3})-[a-z0-9]+(?:-[a-z0-9]+)*\.rst$")
COMMIT = re.compile(r"^[0-9a-f]{7,40}$")
DATE = re.compile(r"^\d{4}-(0[1-9]|1[0-2])-(0[1-9]|[12]\d|3[01])( ([01]\d|2[0-3]):[0-5]\d)?$")
DECIMAL_TEXT = re.compile(r"^-?\d+(\.\d+)?$")
WHOLE_TEXT = re.compile(r"^\d+$")


def read_table(path):
    """The rows of the table (line number and a dict by column) and the problems found."""
    problems = []
    lines = path.read_text(encoding="utf-8").splitlines()
    body = []
    for number, line in enumerate(lines, 1):
        if not body and (line.startswith("#") or not line.strip()):
            continue
        body.append((number, line))
    if not body:
        return [], [f"{path}: no header line"]
    reader = csv.reader([line for _, line in body])
    header = next(reader)
    if header != COLUMNS:
        problems.append(f"{path}:{body[0][0]}: columns {header}, expected {COLUMNS}")
        return [], problems
    rows = []
    for (number, line), cells in zip(body[1:], reader):
        if not line.strip():
            problems.append(f"{path}:{number}: empty line in the table")
            continue
        if len(cells) != len(COLUMNS):
            problems.append(f"{path}:{number}: {len(cells)} cells, expected {len(COLUMNS)}")
            continue
        rows.append((number, dict(zip(COLUMNS, cells))))
    if not rows and not problems:
        problems.append(f"{path}: no rows")
    return rows, problems


def check_row(where, row):
    """Problems of one row's own cells."""
    problems = []
    if row["level"] not in LEVELS:
        problems.append(f"{where}: level {row['level']!r} is not one of {sorted(LEVELS)}")
    if row["stage"] not in STAGES:
        problems.append(f"{where}: stage {row['stage']!r} is not one of {sorted(STAGES)}")
    for name in DECIMAL:
        value = row[name]
        if value and not DECIMAL_TEXT.match(value):
            problems.append(f"{where}: {name} {value!r} is not a decimal number")
    for name in WHOLE:
        value = row[name]
        if value and not WHOLE_TEXT.match(value):
            problems.append(f"{where}: {name} {value!r} is not a whole number")
    area = row["die_area_um2"]
    if DECIMAL_TEXT.match(area) and float(area) <= 0:
        problems.append(f"{where}: die_area_um2 {area} is not positive")
    if not COMMIT.match(row["commit"]):
        problems.append(f"{where}: commit {row['commit']!r} is not 7 to 40 hex digits")
    if not DATE.match(row["date"]):
        problems.append(f"{where}: date {row['date']!r} is not YYYY-MM-DD or YYYY-MM-DD HH:MM")
    if not RECORD_NAME.match(row["record"]):
        problems.append(f"{where}: record {row['record']!r} is not records/NNN-short-name.rst")
    if not row["result"].strip():
        problems.append(f"{where}: result is empty")
    return problems


def has_title(text):
    """True when the text opens with a title: a line underlined (and, if overlined, overlined)
    with '=' at least as long as it."""
    lines = [line.rstrip() for line in text.splitlines()]
    while lines and not lines[0]:
        lines.pop(0)
    rule = re.compile(r"=+")
    if len(lines) >= 3 and rule.fullmatch(lines[0]):
        over, title, under = lines[0], lines[1], lines[2]
        return bool(title.strip()) and rule.fullmatch(under) is not None \
            and len(over) >= len(title) and len(under) >= len(title)
    if len(lines) >= 2:
        title, under = lines[0], lines[1]
        return bool(title.strip()) and not rule.fullmatch(title) \
            and rule.fullmatch(under) is not None and len(under) >= len(title)
    return False


def git_commit_time(commit, repo):
    """The commit's time (UTC), False when the repository does not have it, None when git
    cannot tell."""
    try:
        run = subprocess.run(["git", "-C", str(repo), "show", "-s", "--format=%ct",
                              f"{commit}^{{commit}}", "--"],
                             capture_output=True, text=True, timeout=30)
        if run.returncode == 0:
            return datetime.datetime.fromtimestamp(int(run.stdout.split()[0]),
                                                   datetime.timezone.utc)
        probe = subprocess.run(["git", "-C", str(repo), "rev-parse", "--is-shallow-repository"],
                               capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.SubprocessError, ValueError, IndexError):
        return None
    # Outside a repository git cannot tell; a shallow clone may lack an old commit.
    return False if probe.returncode == 0 and probe.stdout.strip() == "false" else None


def row_time(date):
    """The row's date as the earliest UTC time it can mean (a date alone: the start of that
    day)."""
    day, _, clock = date.partition(" ")
    moment = datetime.datetime.fromisoformat(day)
    if clock:
        hour, minute = (int(x) for x in clock.split(":"))
        moment = moment.replace(hour=hour, minute=minute)
    return moment.replace(tzinfo=datetime.timezone.utc)


def check(table, records, use_git=True, repo=ROOT):
    """Every problem of the table and the records folder, as lines (empty when all is well), the
    rows, and notes (things not checked)."""
    rows, problems = read_table(table)
    base = records.parent
    by_record = {}
    for number, row in rows:
        where = f"{table}:{number}"
        problems += check_row(where, row)
        by_record.setdefault(row["record"], []).append((where, row))

    numbers = {}
    on_disk = set()
    for path in sorted(records.glob("*.rst")):
        if path.name == "README.rst":
            continue
        match = RECORD_FILE.match(path.name)
        if not match:
            problems.append(f"{path}: name is not NNN-short-name.rst")
            continue
        numbers.setdefault(match.group(1), []).append(path.name)
        on_disk.add(f"records/{path.name}")
    for number, names in sorted(numbers.items()):
        if len(names) > 1:
            problems.append(f"{records}: record number {number} is used by {', '.join(names)}")
    for name in sorted(on_disk - set(by_record)):
        problems.append(f"{base / name}: record has no row in {table}")

    for name, entries in sorted(by_record.items()):
        path = base / name
        if not path.is_file():
            for where, _ in entries:
                problems.append(f"{where}: record {name} does not exist")
            continue
        text = path.read_text(encoding="utf-8")
        if not has_title(text):
            problems.append(f"{path}: does not open with a title (a line underlined with '=')")
        for where, row in entries:
            if row["commit"] and row["commit"] not in text:
                problems.append(f"{where}: record {name} does not name commit {row['commit']}")

    notes = []
    if use_git:
        times = {}
        for number, row in rows:
            where = f"{table}:{number}"
            commit = row["commit"]
            if not COMMIT.match(commit):
                continue
            if commit not in times:
                times[commit] = git_commit_time(commit, repo)
                if times[commit] is False:
                    problems.append(f"{where}: commit {commit} is not in the repository")
            found = times[commit]
            if found is None:
                notes.append("git could not look every commit up (no repository, or a shallow "
                             "clone); the commits were not checked")
                break
            if found and DATE.match(row["date"]) and row_time(row["date"]) - found \
                    > datetime.timedelta(minutes=1):
                problems.append(f"{where}: date {row['date']} is later than commit {commit} "
                                f"({found:%Y-%m-%d %H:%M} UTC), which cannot record it")
    else:
        notes.append("--no-git: the commits were not looked up")
    return problems, rows, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", type=Path, default=ROOT / "runs" / "runs.csv")
    parser.add_argument("--records", type=Path, default=HERE,
                        help="folder of the record files; the table's record paths are "
                             "relative to its parent")
    parser.add_argument("--no-git", action="store_true", help="do not look the commits up")
    parser.add_argument("--list", action="store_true", help="list the records and their rows")
    args = parser.parse_args(argv)
    problems, rows, notes = check(args.table, args.records, use_git=not args.no_git)
    if args.list:
        by_record = {}
        for _, row in rows:
            by_record.setdefault(row["record"], []).append(row)
        for name, entries in sorted(by_record.items()):
            print(name)
            for row in entries:
                print(f"  {row['date']:16}  {row['commit']:8} {row['level']:9} {row['stage']:8} "
                      f"{row['result']}")
    for line in notes:
        print(f"note: {line}")
    for line in problems:
        print(f"FAIL {line}")
    count = len({row["record"] for _, row in rows})
    if problems:
        print(f"runs table: FAIL ({len(problems)} problems; {len(rows)} rows, {count} records)")
        return 1
    print(f"runs table: PASS ({len(rows)} rows, {count} records)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
