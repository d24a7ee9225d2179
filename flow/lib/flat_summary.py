#!/usr/bin/env python3
"""Summary of the flat timing across the hierarchy, and its pass or fail.

Reads the results that flow/lib/flat_timing.tcl writes, one file MODE_CORNER.json a session,
and writes a short excerpt (by default runs/flat/summary.txt, a generated file): what was read
(files, their dates, the repository's commit) and, for each mode and corner, the worst setup and
hold slack, the stall and broadcast slacks, the clock skew and insertion delay, each with PASS or
FAIL against its target.

Targets (Surat-MSM requirements, section 3: SS with on-chip variation, hold also at FF; clock
figures from the architecture plan, section 5):
  * every slack here (setup and hold, design, stall net, broadcast nets) at least 0 ps, at every
    corner that was run;
  * clock skew at most 100 ps and insertion delay at most 595 ps over the flip-flops of the top
    and the eight tiles, late arrival, at the ss corner; the ff figures are for information.

It exits with 1 when a figure misses its target, and also when a session's results are missing or
unreadable, a figure is absent, the session recorded an error, the stall or broadcast search found
a problem, a flip-flop got no clock, fewer tiles than expected were read, or the sessions read
different inputs: a check that cannot run fails. It exits with 0 only when all pass.

Usage:
    python3 flow/lib/flat_summary.py --results build/flat/results \
        [--inputs build/flat/inputs/inputs.tsv] [--modes "func scan_shift"] [--corners "ss ff"] \
        [--tiles 8] [--out runs/flat/summary.txt]
"""

import argparse
import json
import os
import re
import subprocess
import sys

SLACK_MIN_PS = 0.0
SKEW_MAX_PS = 100.0
INSERTION_MAX_PS = 595.0
CLOCK_CORNER = "ss"
ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
INPUT_ROLES = [("top_netlist", "top netlist"), ("top_spef", "top SPEF"),
               ("tile_netlist", "tile netlist"), ("tile_spef", "tile SPEF")]


class Missing(Exception):
    """A figure or section that the results do not hold."""


def get(data, *keys):
    """data[key0][key1]...; Missing when any level is absent or null."""
    value = data
    path = []
    for key in keys:
        path.append(str(key))
        if not isinstance(value, dict) or key not in value or value[key] is None:
            raise Missing(".".join(path))
        value = value[key]
    return value


def number(data, *keys):
    value = get(data, *keys)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(".".join(str(k) for k in keys) + " (not a number)")
    return float(value)


def shown(path):
    """A path relative to the repository where it lies inside it."""
    path = os.path.abspath(path)
    real_root = os.path.realpath(ROOT)
    for root in (ROOT, real_root):
        if path.startswith(root + os.sep):
            return os.path.relpath(path, root)
    real = os.path.realpath(path)
    if real.startswith(real_root + os.sep):
        return os.path.relpath(real, real_root)
    return path


class Report:
    """Lines of the summary and the count of failures."""

    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text):
        self.lines.append(text)

    def fail(self, what):
        self.failures.append(what)

    def figure(self, session, label, value, limit, kind, note=""):
        """One judged figure: kind 'min' (value >= limit), 'max' (value <= limit) or 'info'."""
        if kind == "info":
            status = "info"
        elif (kind == "min" and value >= limit) or (kind == "max" and value <= limit):
            status = "PASS"
        else:
            status = "FAIL"
            self.fail(f"{session}: {label} {value:.2f} ps")
        self.add(f"  {label:<34} {value:9.2f} ps  {status:<4}  {note}".rstrip())

    def missing(self, session, label, reason):
        self.fail(f"{session}: {label} missing ({reason})")
        self.add(f"  {label:<34} {'-':>9}     MISSING  ({reason})")


def git_commit():
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git rev-parse failed)"
    # runs/ holds the excerpts that make signoff writes while it runs (this
    # summary among them), so a change there does not make the tree differ
    # from the commit that was built.
    def status(*pathspec):
        return subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no",
                               "--", *pathspec], capture_output=True, text=True).stdout.strip()
    if status(".", ":(exclude)runs"):
        return head + " (with uncommitted changes outside runs/)"
    if status("runs"):
        return head + " (unchanged outside runs/, whose excerpts the run writes)"
    return head


def read_manifest(path):
    """{role: (original, modified, bytes, copy)} from flat.mk's inputs.tsv."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: malformed line: {line.strip()}")
            found[fields[0]] = tuple(fields[1:])
    return found


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    if not isinstance(data, dict):
        raise ValueError("not a JSON object")
    data["_path"] = os.path.abspath(path)
    return data


def slack_pair(report, session, label, section, note_keys=True):
    """Setup and hold slack of a section with setup_ps/hold_ps (and *_endpoint)."""
    for check in ("setup", "hold"):
        name = f"{label} {check}"
        try:
            value = number(section, f"{check}_ps")
        except Missing as missing:
            report.missing(session, name, str(missing))
            continue
        note = section.get(f"{check}_endpoint", "") if note_keys else ""
        report.figure(session, name, value, SLACK_MIN_PS, "min", note or "")


def session_block(report, session, mode, corner, data, tiles_expected):
    try:
        tool = f"{get(data, 'tool')}, {get(data, 'threads')} threads, {number(data, 'wall_s'):.0f} s"
        memory = data.get("peak_memory_mb")
        if isinstance(memory, (int, float)):
            tool += f", peak {memory / 1024:.1f} GB"
    except Missing as missing:
        tool = f"session facts missing: {missing}"
    report.add("")
    report.add(f"{mode} {corner}  ({tool})")

    if data.get("mode") != mode or data.get("corner") != corner:
        report.fail(f"{session}: the file holds mode {data.get('mode')} corner {data.get('corner')}")
        report.add(f"  the file holds mode {data.get('mode')}, corner {data.get('corner')}: FAIL")
    errors = data.get("errors")
    if errors is None:
        report.missing(session, "errors list", "errors")
    elif errors:
        for error in errors:
            report.fail(f"{session}: session error: {error}")
            report.add(f"  session error: {error}  FAIL")
    tiles = data.get("tile_instances") or []
    if len(tiles) != tiles_expected:
        report.fail(f"{session}: {len(tiles)} tile instances read, {tiles_expected} expected")
        report.add(f"  tile instances read: {len(tiles)} of {tiles_expected}  FAIL")

    # Whole design.
    for check in ("setup", "hold"):
        label = f"{check} worst slack"
        try:
            value = number(data, "timing", check, "worst_slack_ps")
            tns = number(data, "timing", check, "total_negative_slack_ps")
            count = int(number(data, "timing", check, "violating_endpoints"))
            paths = get(data, "timing", check, "worst_paths")
            where = paths[0]["endpoint"] if paths else ""
        except (Missing, KeyError, TypeError, IndexError) as missing:
            report.missing(session, label, str(missing))
            continue
        note = f"{where}; {count} violating, TNS {tns:.1f} ps" if count else where
        report.figure(session, label, value, SLACK_MIN_PS, "min", note)

    # Stall net.
    try:
        stall = get(data, "stall")
        if "error" in stall:
            raise Missing(f"stall: {stall['error']}")
        register = get(stall, "register")
        macros = get(stall, "macros")
        tile_entries = get(stall, "tiles")
        report.add(f"  stall register {register}: {len(tile_entries)} tile stall gates, "
                   f"{int(number(macros, 'pins'))} pins on {int(number(macros, 'instances'))} macros")
        slack_pair(report, session, "stall", stall)
        for problem in get(stall, "problems"):
            report.fail(f"{session}: stall: {problem}")
            report.add(f"  stall: {problem}  FAIL")
        if sorted(tile_entries) != sorted(tiles):
            report.fail(f"{session}: stall figures for {len(tile_entries)} of {len(tiles)} tiles")
            report.add(f"  stall figures for {len(tile_entries)} of {len(tiles)} tiles  FAIL")
        cells = []
        for tile in sorted(tile_entries):
            entry = tile_entries[tile]
            setup, hold = number(entry, "setup_ps"), number(entry, "hold_ps")
            cells.append(f"{tile} {setup:.1f}/{hold:.1f}")
            if setup < SLACK_MIN_PS or hold < SLACK_MIN_PS:
                report.fail(f"{session}: stall at {tile}: setup {setup:.2f}, hold {hold:.2f} ps")
        report.add("    per tile, setup/hold ps: " + ", ".join(cells[:4]))
        if cells[4:]:
            report.add("                             " + ", ".join(cells[4:]))
        report.add(f"    macro pins: setup {number(macros, 'setup_ps'):.2f} ps "
                   f"({macros.get('setup_endpoint', '')}), hold {number(macros, 'hold_ps'):.2f} ps "
                   f"({macros.get('hold_endpoint', '')})")
        slack_pair(report, session, "top stall gate", get(stall, "top_gate"), note_keys=False)
    except Missing as missing:
        report.missing(session, "stall net", str(missing))

    # Broadcast nets.
    try:
        broadcast = get(data, "broadcast")
        if "error" in broadcast:
            raise Missing(f"broadcast: {broadcast['error']}")
        report.add(f"  broadcast: {int(number(broadcast, 'registers'))} registers of "
                   f"{get(broadcast, 'unit')} to {int(number(broadcast, 'endpoints'))} tile endpoints")
        slack_pair(report, session, "broadcast", broadcast)
        for problem in get(broadcast, "problems"):
            report.fail(f"{session}: broadcast: {problem}")
            report.add(f"  broadcast: {problem}  FAIL")
        entries = get(broadcast, "tiles")
        if sorted(entries) != sorted(tiles):
            report.fail(f"{session}: broadcast figures for {len(entries)} of {len(tiles)} tiles")
            report.add(f"  broadcast figures for {len(entries)} of {len(tiles)} tiles  FAIL")
    except Missing as missing:
        report.missing(session, "broadcast nets", str(missing))

    # Clock.
    try:
        clock = get(data, "clock")
        if "error" in clock:
            raise Missing(f"clock: {clock['error']}")
        flops = int(number(clock, "flops"))
        skew = number(clock, "skew_ps")
        insertion = number(clock, "insertion_ps")
        earliest = number(clock, "earliest_ps")
        kind_skew = "max" if corner == CLOCK_CORNER else "info"
        report.figure(session, "clock skew", skew, SKEW_MAX_PS, kind_skew,
                      f"{flops} flip-flops, late arrival {earliest:.2f} to {insertion:.2f} ps")
        report.figure(session, "clock insertion delay", insertion, INSERTION_MAX_PS, kind_skew)
        unclocked = int(number(clock, "unclocked"))
        if unclocked:
            report.fail(f"{session}: {unclocked} register clock pins get no clock")
            report.add(f"  {unclocked} register clock pins get no clock  FAIL")
        blocks = get(clock, "blocks")
        spreads = [f"{name} {number(blocks[name], 'spread_ps'):.1f}"
                   for name in sorted(blocks, key=lambda n: (n != "top", n))]
        report.add("    spread ps: " + ", ".join(spreads[:5]))
        if spreads[5:]:
            report.add("               " + ", ".join(spreads[5:]))
        early = get(clock, "early")
        report.add(f"    early arrival {number(early, 'min_ps'):.2f} to {number(early, 'max_ps'):.2f} ps; "
                   f"SRAM clock pins ({int(number(clock, 'srams'))}) "
                   f"{number(clock, 'sram_range', 'min_ps'):.2f} to "
                   f"{number(clock, 'sram_range', 'max_ps'):.2f} ps")
        first = get(clock, "earliest")[0]
        last = get(clock, "latest")[0]
        report.add(f"    earliest {first['pin']} {first['late_ps']:.2f} ps; "
                   f"latest {last['pin']} {last['late_ps']:.2f} ps")
    except (Missing, KeyError, IndexError, TypeError) as missing:
        report.missing(session, "clock arrival", str(missing))

    # Parasitics: a driver with loads and no parasitics, or whose parasitics miss loads, is timed
    # without (part of) its wires.
    try:
        parasitics = get(data, "parasitics")
        unannotated = int(number(parasitics, "unannotated", "drivers"))
        with_loads = int(number(parasitics, "unannotated", "with_loads"))
        checked = int(number(parasitics, "unannotated", "checked_for_loads"))
        partial = int(number(parasitics, "partial", "drivers"))
        status = "PASS" if with_loads == 0 and partial == 0 and checked == unannotated else "FAIL"
        report.add(f"  parasitics: {unannotated} drivers without (loads looked at for {checked}: "
                   f"{with_loads} have loads), {partial} missing some loads  {status}")
        if with_loads:
            report.fail(f"{session}: {with_loads} drivers with loads have no parasitics")
            for name in get(parasitics, "unannotated", "with_loads_sample")[:3]:
                report.add(f"    no parasitics: {name}")
        if checked != unannotated:
            report.fail(f"{session}: loads looked at for {checked} of {unannotated} drivers without parasitics")
        if partial:
            report.fail(f"{session}: {partial} drivers' parasitics miss some of their loads")
            for entry in get(parasitics, "partial", "missing_loads")[:3]:
                report.add(f"    loads missing: {entry}")
    except Missing as missing:
        report.missing(session, "parasitic annotation", str(missing))
    log_warnings(report, os.path.join(os.path.dirname(data["_path"]), f"{mode}_{corner}.log"))


def log_warnings(report, log):
    """The SPEF reader's warnings in the session's log, for information: 1652 (a name in the SPEF
    that it cannot place, such as a net that shares its name with an instance) and 1655."""
    if not os.path.exists(log):
        report.add(f"    session log {shown(log)} not found: SPEF warnings not counted")
        return
    counts = {}
    names = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"Warning (1652|1655): .*?, (?:pin )?(\S+?)(?::\S+)? (?:not found|not connected)", line)
            if match:
                code = match.group(1)
                counts[code] = counts.get(code, 0) + 1
                name = re.sub(r"^u_tile\d+/", "", match.group(2))
                names.setdefault(code, set()).add(re.sub(r"\d+", "*", name))
    for code in sorted(counts):
        listed = sorted(names[code])
        more = f" and {len(listed) - 4} more" if len(listed) > 4 else ""
        report.add(f"    SPEF warning {code}: {counts[code]} times, on {', '.join(listed[:4])}{more}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--results", required=True, help="folder of MODE_CORNER.json")
    parser.add_argument("--inputs", help="flat.mk's inputs.tsv (the originals of the copies read)")
    parser.add_argument("--modes", default="func scan_shift")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances expected")
    parser.add_argument("--out", default=os.path.join(ROOT, "runs", "flat", "summary.txt"))
    args = parser.parse_args(argv[1:])

    report = Report()
    sessions = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    if not sessions:
        report.fail("no mode or corner given")
    loaded = {}
    for mode, corner in sessions:
        path = os.path.join(args.results, f"{mode}_{corner}.json")
        try:
            loaded[(mode, corner)] = (path, load(path))
        except (OSError, ValueError) as error:
            loaded[(mode, corner)] = (path, error)

    report.add("Surat-MSM flat timing across the hierarchy: summary (generated by flow/lib/flat_summary.py")
    report.add(f"from the results of flow/lib/flat_timing.tcl in {shown(args.results)}; do not edit)")
    report.add(f"repository commit {git_commit()}")

    # What was read.
    manifest = None
    if args.inputs:
        try:
            manifest = read_manifest(args.inputs)
        except (OSError, ValueError) as error:
            report.fail(f"inputs list unreadable: {error}")
            report.add(f"inputs list {args.inputs} unreadable: {error}  FAIL")
    facts = {}
    for (mode, corner), (path, data) in loaded.items():
        if isinstance(data, Exception):
            continue
        try:
            facts[(mode, corner)] = {role: (get(data, "inputs", role, "path"),
                                            get(data, "inputs", role, "modified"),
                                            int(number(data, "inputs", role, "bytes")))
                                     for role, _ in INPUT_ROLES}
        except Missing as missing:
            report.fail(f"{mode} {corner}: inputs missing ({missing})")
    report.add("read (the sessions read copies of these files, made by flow/lib/flat.mk):"
               if manifest else "read:")
    reference = next(iter(facts.values()), None)
    for role, label in INPUT_ROLES:
        if manifest and role in manifest:
            original, modified, size, _ = manifest[role]
            report.add(f"  {label:<13} {shown(original)}  {modified}, {int(size)} bytes")
        elif reference:
            path, modified, size = reference[role]
            report.add(f"  {label:<13} {shown(path)}  {modified}, {size} bytes")
        else:
            report.add(f"  {label:<13} unknown")
            report.fail(f"{label}: not named by any result")
        if manifest and role not in manifest:
            report.fail(f"inputs list has no {role}")
    if reference:
        try:
            first = next(iter(loaded.values()))[1]
            libs = get(first, "inputs", "liberty")
            report.add(f"  Liberty       {len(libs)} files a corner, e.g. {shown(libs[0]['path'])}")
            report.add(f"  SDC           {shown(get(first, 'inputs', 'sdc', 'path'))} (and the other modes')")
        except (Missing, IndexError, KeyError, TypeError, StopIteration):
            pass
    # Every session must have read the same files, and those must be the listed copies.
    for session, seen in facts.items():
        for role, _ in INPUT_ROLES:
            if seen[role][1:] != reference[role][1:] or seen[role][0] != reference[role][0]:
                report.fail(f"{session[0]} {session[1]}: read a different {role} than the other sessions")
            if manifest and role in manifest:
                original, modified, size, copy = manifest[role]
                if (os.path.realpath(seen[role][0]) != os.path.realpath(copy)
                        or seen[role][1] != modified or seen[role][2] != int(size)):
                    report.fail(f"{session[0]} {session[1]}: {role} is not the listed copy "
                                f"({seen[role][0]}, {seen[role][1]})")
    report.add(f"targets: every slack >= {SLACK_MIN_PS:.0f} ps at every corner; clock skew <= "
               f"{SKEW_MAX_PS:.0f} ps and insertion delay <= {INSERTION_MAX_PS:.0f} ps at "
               f"{CLOCK_CORNER},")
    report.add("late arrival, over the flip-flops of the top and the tiles (Surat-MSM requirements, "
               "section 3;")
    report.add("architecture plan, section 5); clock figures at other corners for information.")

    for mode, corner in sessions:
        session = f"{mode} {corner}"
        path, data = loaded[(mode, corner)]
        if isinstance(data, Exception):
            report.add("")
            report.add(f"{session}: results {shown(path)} missing or unreadable ({data})  FAIL")
            report.fail(f"{session}: no results ({data})")
            continue
        session_block(report, session, mode, corner, data, args.tiles)

    report.add("")
    if report.failures:
        report.add(f"result: FAIL, {len(report.failures)} findings:")
        for failure in report.failures:
            report.add(f"  {failure}")
    else:
        report.add("result: PASS, every figure meets its target")

    text = "\n".join(report.lines) + "\n"
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    with open(args.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".tmp", args.out)
    sys.stdout.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
