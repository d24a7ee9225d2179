#!/usr/bin/env python3
"""Where a level's power goes, by class of instance.

Reads sign-off's per-instance power table (its power check's instances.tsv:
instance, cell, internal, switching and leakage power in watts, from the
workload's activity) and the level's final DEF, and sums the power by class:

  clock network   buffers, inverters and clock gates whose output drives a
                  clock net (a net of USE CLOCK in the DEF)
  registers       flip-flops (their internal power holds the clock pin's)
  macros          the register files and the queue RAM
  tiles           hardened msm_tile instances (their own power, as sign-off
                  takes it from the tile's figures)
  hold buffers    buffers inserted by hold repair (named hold*)
  logic           every other cell: combinational logic, repair buffers, ties

Switching power is the power of the instance's output net: the wire's and
the driven pins' capacitance. Writes a short table; exits 1 when an input is
missing or a line of the table can't be read.
"""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

CLASSES = ["clock network", "registers", "macros", "tiles", "hold buffers", "logic"]
DRIVER_PINS = {"Y", "GCLK"}


def clock_drivers(def_path):
    """Names of instances whose output pin (Y, GCLK) is on a USE CLOCK net."""
    drivers = set()
    in_nets = False
    stmt = []
    with open(def_path) as f:
        for line in f:
            s = line.strip()
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", s):
                    in_nets = True
                continue
            if s.startswith("END NETS"):
                break
            if s.startswith("- "):
                stmt = [s]
            elif stmt:
                stmt.append(s)
            if stmt and s.endswith(";"):
                text = " ".join(stmt)
                stmt = []
                head = text.split("+", 1)
                if "+ USE CLOCK" not in text:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    if pin in DRIVER_PINS:
                        drivers.add(inst.replace("\\", ""))
    if not in_nets:
        raise ValueError(f"{def_path}: no NETS section")
    return drivers


def classify(name, cell, clock):
    if name.replace("\\", "") in clock:
        return "clock network"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if cell == "msm_tile":
        return "tiles"
    if name.startswith("hold") and cell.startswith("BUF"):
        return "hold buffers"
    return "logic"


def shown(path: str) -> str:
    """A path as the report names it: relative to the working folder (the repository, where
    make runs it) when it lies below it, so that the committed excerpt carries no build
    machine's path."""
    absolute = os.path.abspath(path)
    here = os.path.abspath(os.getcwd())
    if absolute == here or absolute.startswith(here + os.sep):
        return os.path.relpath(absolute, here)
    return path


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    ap.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    ap.add_argument("--level", required=True)
    ap.add_argument("--out", help="write the table here as well")
    args = ap.parse_args(argv)
    for p in (args.instances, args.def_path):
        if not Path(p).is_file():
            print(f"power_breakdown: missing {p}", file=sys.stderr)
            return 1
    try:
        clock = clock_drivers(args.def_path)
    except ValueError as err:
        print(f"power_breakdown: {err}", file=sys.stderr)
        return 1
    sums = {c: [0, 0.0, 0.0, 0.0] for c in CLASSES}
    with open(args.instances) as f:
        rows = csv.reader(f, delimiter="\t")
        header = next(rows)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"power_breakdown: unexpected header {header}", file=sys.stderr)
            return 1
        for n, row in enumerate(rows, start=2):
            try:
                name, cell = row[0], row[1]
                internal, switching, leakage = (float(x) for x in row[2:5])
            except (IndexError, ValueError):
                print(f"power_breakdown: line {n} unreadable: {row}", file=sys.stderr)
                return 1
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")) and internal + switching + leakage == 0:
                continue
            s = sums[classify(name, cell, clock)]
            s[0] += 1
            s[1] += internal
            s[2] += switching
            s[3] += leakage
    total = sum(s[1] + s[2] + s[3] for s in sums.values())
    lines = [
        f"{args.level}: power by class of instance (generated by flow/lib/power_breakdown.py",
        f"from {shown(args.instances)} and {shown(args.def_path)}; do not edit); mW",
        f"{'class':<15} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}",
    ]
    for c in CLASSES:
        cnt, i, sw, lk = sums[c]
        t = i + sw + lk
        share = 100.0 * t / total if total else 0.0
        lines.append(f"{c:<15} {cnt:>7} {i*1e3:>9.2f} {sw*1e3:>9.2f} {lk*1e3:>8.2f} {t*1e3:>8.2f} {share:>5.1f}%")
    lines.append(f"{'total':<15} {sum(s[0] for s in sums.values()):>7} {'':>9} {'':>9} {'':>8} {total*1e3:>8.2f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
