#!/usr/bin/env python3
"""Checks of the hand-off views and their manifest (doc/handoff.rst).

Run by make handoff (flow/lib/handoff.mk) once the views are in HANDOFF_OUT/LEVEL/. For each level
it checks that every view is there and not empty, and what each holds:

* netlist: the level's module, ending in endmodule, with the scan ports, every instance of the
  level's scan chain list (scan_chains.txt) a scan flop in it;
* netlist with supply connections: the same module with VDD and VSS, every instance joined to
  both, as many instances as the database holds;
* SPEF: the level's design, nets with parasitics, one file for each RC corner of the extraction
  rules (ORFS's RCX_RULES);
* SDC of each mode: written by flow/lib/handoff_sdc.py, and the constraint state that OpenROAD
  writes from it equal to the state written from the project's SDC in sign-off's state;
* Liberty of each corner: read into a fresh OpenROAD session (flow/lib/handoff_read.tcl), with
  setup, hold, clock-to-output and clock tree arcs, its ports those of the netlist; for a level
  with an early and a late view per corner (--early-late), each of the two so, written by
  flow/lib/handoff_views.py, the two a pair (the same checks and pins, distinct library names,
  no early clock-to-output after the late one: handoff_views.check_pair), and the pair read
  together with read_liberty -min and -max into a fresh session; for a level whose plain view
  stays beside the pair (--plain-kept), the pair written from that plain view (every line equal
  but the library name, the tables' templates and the tables of the check and clock-to-output
  arcs, no setup or hold value at the view's own transitions below the plain one:
  handoff_views.check_plain_pair);
* LEF: read into a fresh OpenROAD session, its size the die's, its pins the netlist's ports and the
  supply pins; at a level with a keep-out, the keep-out obstructed on each layer that the database
  obstructs there, no obstruction and only supply pins on the free layers, supply stripes crossing
  the keep-out there, no signal pin on them or inside the keep-out;
* GDS: the stream's facts from flow/lib/handoff_gds.py (the hardened blocks in it);
* the tile's views written for the hand-off equal to those that the top was built with.

It writes HANDOFF_OUT/MANIFEST.txt (generated): the files with their size, checksum and maker, each
check with PASS or FAIL. It exits with 1 when a check fails or cannot run (a missing file, a
session that fails or times out, an unreadable line).
"""

from __future__ import annotations

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_lef  # noqa: E402
import handoff_views  # noqa: E402

GENERATOR = "flow/lib/handoff_check.py"
CORNERS = ("slow", "typ", "fast")

# Each view: file name pattern, what made it.
MAKERS = {
    "gds": "ORFS final stage (6_final.gds), checked or merged by flow/lib/handoff_gds.py",
    "lef": "flow/lib/handoff_physical.tcl (write_abstract_lef -bloat_occupied_layers) and "
           "flow/lib/handoff_lef.py",
    "v": "ORFS final stage (6_final.v, scan chains from flow/lib/scan.tcl)",
    "pwr.v": "flow/lib/handoff_physical.tcl (write_verilog -include_pwr_gnd) and "
             "flow/lib/handoff_pwr.py",
    "spef": "ORFS final stage (6_final.spef, OpenRCX with RCX_RULES)",
    "sdc": "flow/lib/handoff_sdc.tcl and flow/lib/handoff_sdc.py",
    "lib": "flow/lib/abstract.tcl (write_timing_model, one corner a session)",
    "lib_early_late": "flow/lib/abstract.tcl (write_timing_model) with flow/lib/handoff_view_figures.tcl in "
                      "the same session, and flow/lib/handoff_views.py",
    "scan_chains.txt": "flow/lib/scan.tcl at placement",
}


class Report:
    def __init__(self) -> None:
        self.lines: list[str] = []
        self.failed = 0

    def check(self, ok: bool, text: str) -> bool:
        self.lines.append(f"  {'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failed += 1
        return ok

    def note(self, text: str) -> None:
        self.lines.append(f"        {text}")


def sha(path: Path) -> str:
    digest = hashlib.sha256()
    with path.open("rb") as f:
        for chunk in iter(lambda: f.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()[:16]


def module_ports(text: str, module: str) -> tuple[dict[str, str], list[str]] | None:
    """The ports of a module of a structural netlist, as bits: {bit: direction}; and the module's
    instance statements (text), or None when the module is not there."""
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        return None
    end = text.find("\nendmodule", start.end())
    if end < 0:
        return None
    body = text[start.end():end]
    ports: dict[str, str] = {}
    for direction, rng, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if not name:
                continue
            if rng:
                hi, lo = (int(v) for v in rng[1:-1].split(":"))
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    statements = [s for s in body.split(";") if re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\(", s)]
    return ports, statements


def instance_statements(statements: list[str]) -> list[tuple[str, str]]:
    """(cell or module name, statement) of a module's instance statements."""
    found = []
    for statement in statements:
        match = re.match(r"\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            found.append((match.group(1).lstrip("\\"), statement))
    return found


def instance_cells(statements: list[str]) -> dict[str, str]:
    """{instance name: cell name} of a module's instance statements."""
    found = {}
    for statement in statements:
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def liberty_ports(text: str) -> set[str]:
    """The bit ports of a Liberty cell (pins and bus bits), supply pins left out."""
    ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    return {p for p in ports if p not in ("VDD", "VSS")}


def liberty_conditions(text: str) -> tuple[float, float, float]:
    def value(key: str) -> float:
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)", text, re.M)
        if not match:
            raise ValueError(f"no {key}")
        return float(match.group(1))
    return value("nom_process"), value("nom_voltage"), value("nom_temperature")


def run_read(kind: str, path: Path, cell: str, tech_lef: str, timeout: int,
             max_path: Path | None = None) -> tuple[dict | None, str]:
    """One fresh OpenROAD session reading a view (flow/lib/handoff_read.tcl). Kind liberty_pair
    reads path with read_liberty -min and max_path with -max."""
    env = dict(os.environ, HANDOFF_READ_KIND=kind, HANDOFF_READ_FILE=str(path),
               HANDOFF_READ_CELL=cell, HANDOFF_READ_TECH=tech_lef,
               HANDOFF_READ_MAX_FILE=str(max_path or ""))
    script = Path(__file__).resolve().parent / "handoff_read.tcl"
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], env=env,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, f"openroad did not start: {error}"
    output = result.stdout + result.stderr
    warnings = [line for line in output.splitlines() if "[WARNING" in line or "[ERROR" in line]
    match = re.search(r"^HANDOFF-READ (\{.*\})$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        tail = " | ".join(output.strip().splitlines()[-3:])
        return None, f"exit {result.returncode}: {tail}"
    if warnings:
        return None, "reader warnings: " + " | ".join(warnings[:3])
    return json.loads(match.group(1)), ""


def rc_corners(rules: Path) -> int:
    return len(re.findall(r"^DensityModel\s+\d+", rules.read_text(errors="replace"), re.M))


def state_lines(path: Path) -> list[str]:
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def check_scan(level: str, chains_text: str, ports: dict[str, str], cells: dict[str, str],
               report: Report) -> None:
    """Every flop of the scan chain list is a scan flop of the netlist; each chain starts at a
    scan_in port."""
    chains: dict[str, int] = {}
    missing = []
    not_scan = []
    for line in chains_text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            report.check(False, f"scan_chains.txt: unreadable line '{line}'")
            continue
        chains[words[0]] = chains.get(words[0], 0) + 1
        name = words[2].replace("\\", "")
        if name not in cells:
            missing.append(name)
        elif not cells[name].startswith("SDF"):
            not_scan.append(f"{name} ({cells[name]})")
    flops = sum(chains.values())
    report.check(bool(chains) and not missing and not not_scan,
                 f"{level}.v: the {len(chains)} chains of scan_chains.txt ({flops} flops) are scan "
                 "flops in the netlist"
                 + (f"; missing {missing[:3]}" if missing else "")
                 + (f"; not scan flops {not_scan[:3]}" if not_scan else ""))
    report.check(bool(chains) and all(c in ports for c in chains),
                 f"{level}.v: each chain starts at a scan_in port")


def check_states(name: str, source: list[str], handoff: list[str], report: Report) -> None:
    """The constraint state written from the hand-off SDC equals the one from the project's.

    Compared as sorted lists: write_sdc writes the per-cell derates in an order of its own that
    changed between two sessions of the same database (the same commands, in another order).
    """
    source = sorted(source)
    handoff = sorted(handoff)
    differ = [x for x, y in zip(source, handoff) if x != y]
    report.check(source == handoff and len(source) > 0,
                 f"{name}: constraint state equal to the project's SDC in sign-off's state "
                 f"({len(source)} and {len(handoff)} commands written by write_sdc)"
                 + (f"; first difference: {differ[0][:100]}" if differ else ""))


def check_level(level: str, args, report: Report, files: list[str]) -> None:
    out = args.out / level
    work = args.work
    report.lines.append(f"{level} ({out})")
    views = {
        "gds": out / f"{level}.gds",
        "lef": out / f"{level}.lef",
        "v": out / f"{level}.v",
        "pwr.v": out / f"{level}.pwr.v",
        "spef": out / f"{level}.spef",
        "scan_chains.txt": out / "scan_chains.txt",
    }
    for mode in args.modes:
        views[f"sdc {mode}"] = out / f"{level}.{mode}.sdc"
    early_late = level in args.early_late
    plain = not early_late or level in args.plain_kept
    for corner in CORNERS:
        if plain:
            views[f"lib {corner}"] = out / f"{level}_{corner}.lib"
        if early_late:
            for role in handoff_views.ROLES:
                views[f"lib {corner} {role}"] = out / f"{level}_{corner}_{role}.lib"
    present = {}
    for key, path in views.items():
        ok = path.is_file() and path.stat().st_size > 0
        report.check(ok, f"{path.name}: present and not empty")
        present[key] = ok
        if ok:
            maker = MAKERS["lib_early_late" if key.startswith("lib ") and len(key.split()) == 3
                           else key.split()[0]]
            files.append(f"  {level}/{path.name}  {path.stat().st_size} bytes  sha256 {sha(path)}"
                         f"  ({maker})")

    facts_path = work / "phys" / f"{level}.physical.json"
    try:
        facts = json.loads(facts_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        report.check(False, f"physical facts {facts_path}: {error}")
        facts = None

    # Netlist and scan chains.
    ports = None
    if present["v"]:
        text = views["v"].read_text()
        parsed = module_ports(text, level)
        if report.check(parsed is not None and text.rstrip().endswith("endmodule"),
                        f"{level}.v: module {level}, ends with endmodule"):
            ports, statements = parsed
            cells = instance_cells(statements)
            scan_ports = [p for p in ports if p.startswith(("scan_in", "scan_out", "scan_en"))]
            report.check(any(p.startswith("scan_in[") for p in ports) and "scan_en" in ports
                         and any(p.startswith("scan_out[") for p in ports),
                         f"{level}.v: scan ports ({len(scan_ports)} bits)")
            if present["scan_chains.txt"]:
                check_scan(level, views["scan_chains.txt"].read_text(), ports, cells, report)

    # Netlist with supply connections.
    if present["pwr.v"]:
        text = views["pwr.v"].read_text()
        names = re.findall(r"^module\s+(\\\S+|\w+)\s*\(", text, re.M)
        parsed = {name.lstrip("\\"): module_ports(text, name) for name in names}
        if report.check(level in parsed and parsed[level] is not None
                        and text.rstrip().endswith("endmodule"),
                        f"{level}.pwr.v: module {level}, ends with endmodule"
                        + (f", {len(names) - 1} submodules" if len(names) > 1 else "")):
            pports, _ = parsed[level]
            report.check(pports.get("VDD") == "inout" and pports.get("VSS") == "inout",
                         f"{level}.pwr.v: supply ports VDD and VSS")
            unported = [n for n, v in parsed.items() if v is None or v[0].get("VDD") != "inout"
                        or v[0].get("VSS") != "inout"]
            report.check(not unported, f"{level}.pwr.v: every module has the ports VDD and VSS"
                         + (f" (not: {unported[:3]})" if unported else ""))
            unjoined = []
            leaves: dict[str, int] = {}

            def leaf_count(module: str, depth: int = 0) -> int:
                if module in leaves:
                    return leaves[module]
                if depth > 50:
                    raise ValueError(f"module {module}: hierarchy deeper than 50")
                total = 0
                for cell, statement in instance_statements(parsed[module][1]):
                    if ".VDD(VDD)" not in statement or ".VSS(VSS)" not in statement:
                        unjoined.append(statement.split("(")[0].split()[-1])
                    total += leaf_count(cell, depth + 1) if cell in parsed else 1
                leaves[module] = total
                return total

            try:
                count = leaf_count(level)
            except (ValueError, TypeError) as error:
                report.check(False, f"{level}.pwr.v: {error}")
                count = -1
            expected = facts["instances"] if facts else None
            report.check(count == expected and not unjoined,
                         f"{level}.pwr.v: {count} leaf instances through the hierarchy (database "
                         f"{expected}), every instance joined to VDD and VSS"
                         + (f"; not joined: {unjoined[:3]}" if unjoined else ""))
            if ports is not None:
                signal = {p: d for p, d in pports.items() if p not in ("VDD", "VSS")}
                report.check(signal == ports, f"{level}.pwr.v: the same signal ports as {level}.v")

    # SPEF.
    if present["spef"]:
        with views["spef"].open(errors="replace") as f:
            head = f.read(4096)
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        report.check(bool(design) and design.group(1) == level,
                     f"{level}.spef: design {design.group(1) if design else 'not found'}")
        with views["spef"].open("rb") as f:
            f.seek(max(0, views["spef"].stat().st_size - 4096))
            tail = f.read().decode(errors="replace")
        report.check(tail.rstrip().endswith("*END"), f"{level}.spef: ends with a net's *END")
        try:
            count = rc_corners(args.rcx_rules)
            report.check(count == 1, f"extraction rules {args.rcx_rules.name}: {count} RC corner(s), "
                         "one SPEF in the hand-off")
        except OSError as error:
            report.check(False, f"extraction rules {args.rcx_rules}: {error}")

    # SDC: the hand-off SDC's constraint state equals the project's SDC's in sign-off's state.
    for mode in args.modes:
        if not present[f"sdc {mode}"]:
            continue
        text = views[f"sdc {mode}"].read_text()
        report.check("Generated by flow/lib/handoff_sdc.py" in text.replace("\n# ", " "),
                     f"{level}.{mode}.sdc: header names its generator")
        source_state = work / "sdc" / f"{level}.{mode}.state.sdc"
        handoff_state = work / "sdc" / f"{level}.{mode}.check.sdc"
        try:
            check_states(f"{level}.{mode}.sdc", state_lines(source_state),
                         state_lines(handoff_state), report)
        except OSError as error:
            report.check(False, f"{level}.{mode}.sdc: {error}")

    # Liberty.
    lib_keys = [k for k in views if k.startswith("lib ")]
    for key in lib_keys:
        if not present[key]:
            continue
        read, why = run_read("liberty", views[key], level, args.tech_lef, args.timeout)
        if not report.check(read is not None, f"{views[key].name}: reads in a fresh OpenROAD "
                            f"session" + (f" ({why})" if why else "")):
            continue
        arcs = read["arcs"]
        needed = ("setup", "hold", "Reg Clk to Q", "max clock tree path", "min clock tree path")
        report.check(all(arcs.get(role, 0) > 0 for role in needed),
                     f"{views[key].name}: arcs " + ", ".join(f"{k} {v}" for k, v in sorted(arcs.items())))
        text = views[key].read_text()
        try:
            process, voltage, temperature = liberty_conditions(text)
            report.note(f"{views[key].name}: process {process:g}, {voltage:g} V, {temperature:g} C")
        except ValueError as error:
            report.check(False, f"{views[key].name}: {error}")
        if ports is not None:
            lib_ports = liberty_ports(text)
            report.check(lib_ports == set(ports),
                         f"{views[key].name}: ports those of {level}.v ({len(lib_ports)})"
                         + (f"; differ: {sorted(lib_ports ^ set(ports))[:4]}" if lib_ports != set(ports) else ""))
        if len(key.split()) == 3:
            report.check(f"Generated by {handoff_views.GENERATOR}" in text[:400],
                         f"{views[key].name}: header names {handoff_views.GENERATOR}")
    if early_late:
        for corner in CORNERS:
            early, late = views[f"lib {corner} early"], views[f"lib {corner} late"]
            if present[f"lib {corner} early"] and present[f"lib {corner} late"]:
                check_pair(level, early, late, args.tech_lef, args.timeout, report)
                if plain and present[f"lib {corner}"]:
                    check_plain(views[f"lib {corner}"], early, late, report)

    # LEF.
    if present["lef"]:
        read, why = run_read("lef", views["lef"], level, args.tech_lef, args.timeout)
        report.check(read is not None, f"{level}.lef: reads in a fresh OpenROAD session"
                     + (f" ({why})" if why else ""))
        try:
            macros = handoff_lef.read_lef(views["lef"].read_text())
            macro = macros[level]
        except (handoff_lef.LefError, KeyError) as error:
            report.check(False, f"{level}.lef: read back: {error}")
            macro = None
        if macro is not None and facts is not None:
            die = facts["die"]
            report.check(macro.size == (die[2] - die[0], die[3] - die[1]),
                         f"{level}.lef: size {macro.size} is the die's")
            signal = {n for n, p in macro.pins.items() if p.use not in ("POWER", "GROUND")}
            supply = {n for n, p in macro.pins.items() if p.use in ("POWER", "GROUND")}
            report.check(supply == {"VDD", "VSS"}, f"{level}.lef: supply pins {sorted(supply)}")
            if ports is not None:
                report.check(signal == set(ports), f"{level}.lef: signal pins those of {level}.v "
                             f"({len(signal)})")
            layers = sorted({l for p in macro.pins.values() for l in p.rects},
                            key=lambda n: (len(n), n))
            report.note(f"{level}.lef: pin layers {', '.join(layers)}; obstructions on "
                        f"{', '.join(macro.obs)}")
            check_keepout(level, macro, facts, report)

    # GDS facts.
    gds_facts = work / "gds" / f"{level}.gds.json"
    if present["gds"]:
        try:
            gfacts = json.loads(gds_facts.read_text())
            report.check(True, f"{level}.gds: top cell {gfacts['level']}, {gfacts['cells']} cells")
            for name, block in gfacts["blocks"].items():
                report.check(block["instances"] > 0,
                             f"{level}.gds: block {name} {block['state']} "
                             f"({block['instances']} instances, {block['own_shapes']} shapes of "
                             f"its own, {block['child_cells']} child cells, as in its own GDS)")
            if gfacts["empty_cells"]:
                report.note(f"{level}.gds: cells without layout (abstract only in the kit): "
                            f"{', '.join(gfacts['empty_cells'])}")
        except (OSError, json.JSONDecodeError, KeyError) as error:
            report.check(False, f"{level}.gds facts {gds_facts}: {error}")


def check_pair(level: str, early: Path, late: Path, tech_lef: str, timeout: int,
               report: Report) -> None:
    """An early and a late view: a pair by their content, and read together as the level above
    reads them (read_liberty -min, read_liberty -max) into a fresh session."""
    faults = handoff_views.check_pair(early.read_text(), late.read_text())
    report.check(not faults, f"{early.name} and {late.name}: a pair (the same setup and hold "
                 "values and pins, distinct libraries, no early clock-to-output after the late)"
                 + (f"; {'; '.join(faults[:3])}" if faults else ""))
    read, why = run_read("liberty_pair", early, level, tech_lef, timeout, max_path=late)
    report.check(read is not None and read.get("min_max") == "yes",
                 f"{early.name} (-min) and {late.name} (-max): read together in a fresh OpenROAD "
                 "session, the late view the early one's max library"
                 + (f" ({why})" if why else "") + (f" ({read})" if read and read.get("min_max") != "yes" else ""))


def check_plain(plain: Path, early: Path, late: Path, report: Report) -> None:
    """An early and a late view against the plain view kept beside them: written from it."""
    faults = handoff_views.check_plain_pair(plain.read_text(), early.read_text(), late.read_text())
    report.check(not faults, f"{early.name} and {late.name}: written from {plain.name} (equal but "
                 "the library name and the check and clock-to-output values, setup and hold not "
                 "below the plain view's)" + (f"; {'; '.join(faults[:3])}" if faults else ""))


def check_keepout(level: str, macro, facts: dict, report: Report) -> None:
    try:
        keepout, layers = handoff_lef.keepout_of(facts)
    except handoff_lef.LefError as error:
        report.check(False, f"{level}.lef: keep-out: {error}")
        return
    free = facts.get("supply_pin_layers", [])
    if keepout is None:
        report.note(f"{level}.lef: the level has no keep-out")
        return
    for layer in layers:
        report.check(handoff_lef.covers(macro.obs.get(layer, []), keepout),
                     f"{level}.lef: keep-out {handoff_lef.fmt_rect(keepout)} obstructed on {layer}")
    for layer in free:
        report.check(layer not in macro.obs, f"{level}.lef: no obstruction on {layer}")
        for net in ("VDD", "VSS"):
            rects = macro.pins[net].rects.get(layer, []) if net in macro.pins else []
            crossing = [r for r in rects if handoff_lef.overlaps(r, keepout)]
            report.check(bool(crossing), f"{level}.lef: {net} pin on {layer}, {len(rects)} stripes, "
                         f"{len(crossing)} across the keep-out")
    wrong = [n for n, p in macro.pins.items() if p.use not in ("POWER", "GROUND")
             and any(l in free for l in p.rects)]
    report.check(not wrong, f"{level}.lef: no signal pin on {', '.join(free) or 'a free layer'}"
                 + (f" ({wrong[:3]})" if wrong else ""))
    inside = [n for n, p in macro.pins.items() if p.use not in ("POWER", "GROUND")
              and any(handoff_lef.overlaps(r, keepout) for rs in p.rects.values() for r in rs)]
    report.check(not inside, "the keep-out holds no signal pin" + (f" ({inside[:3]})" if inside else ""))


def compare_reference(args, report: Report) -> None:
    """Each level's views written for the hand-off against the flow's copies that the level
    above was built with (HANDOFF_WORK/reference/LEVEL/)."""
    ref = args.work / "reference"
    report.lines.append("views the level above was built with")
    pairs = sorted(ref.glob("*/*")) if ref.is_dir() else []
    if not pairs:
        report.check(False, f"no copies of the flow's views in {ref}")
        return
    for path in pairs:
        level = path.parent.name
        mine = args.out / level / path.name
        if not mine.is_file():
            report.check(False, f"{level}/{path.name}: no hand-off file to compare")
            continue
        a = path.read_text(errors="replace")
        b = mine.read_text(errors="replace")
        if path.suffix == ".lef":
            # The hand-off LEF's header is its own.
            b = "\n".join(line for line in b.split("\n") if not line.startswith("#"))
        report.check(a == b, f"{level}/{path.name}: equal to the flow's {path.name}, which the "
                     "level above was built with")


def self_test(tech_lef: str | None = None, timeout: int = 120) -> list[str]:
    """The checks on planted bad inputs: the names of those that did not fail. With tech_lef, the
    fresh-session reads too (an OpenROAD session each)."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import handoff_pwr
    import handoff_sdc

    escaped = []

    def fails(name: str, run) -> None:
        report = Report()
        try:
            run(report)
        except (handoff_lef.LefError, handoff_sdc.SdcError, handoff_pwr.NetlistError):
            return
        if report.failed == 0:
            escaped.append(name)

    keepout = [10.0, 10.0, 20.0, 20.0]
    facts = {"design": "blk", "die": [0, 0, 40, 40], "blockages": [keepout],
             "obstructions": [{"layer": l, "box": keepout} for l in ("M1", "M2")],
             "signal_wire_layers": ["M1", "M2"], "block_masters": {},
             "supply_pin_layers": ["M8"], "instances": 1}

    def lef(obs: str, supply: str = "M8") -> str:
        return ("MACRO blk\n  CLASS BLOCK ;\n  SIZE 40 BY 40 ;\n"
                "  PIN a\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M2 ;\n"
                "        RECT 0 0 0.1 0.1 ;\n    END\n  END a\n"
                + "".join(f"  PIN {n}\n    DIRECTION INOUT ;\n    USE {u} ;\n    PORT\n"
                          f"      LAYER {supply} ;\n        RECT 0 14 40 16 ;\n    END\n  END {n}\n"
                          for n, u in (("VDD", "POWER"), ("VSS", "GROUND")))
                + f"  OBS\n{obs}  END\nEND blk\n")

    good_obs = "    LAYER M1 ;\n     RECT 0 0 40 40 ;\n    LAYER M2 ;\n     RECT 0 0 40 40 ;\n"

    def keepout_case(text: str):
        return lambda report: check_keepout("blk", handoff_lef.read_lef(text)["blk"], facts, report)

    # The good abstract passes, so that the planted faults below are what fails.
    good = Report()
    check_keepout("blk", handoff_lef.read_lef(lef(good_obs))["blk"], facts, good)
    if good.failed:
        escaped.append("the good planted abstract fails: " + " | ".join(good.lines))
    fails("LEF: an obstruction on the free layer M8",
          keepout_case(lef(good_obs + "    LAYER M8 ;\n     RECT 0 0 40 40 ;\n")))
    fails("LEF: the keep-out not obstructed on M2",
          keepout_case(lef("    LAYER M1 ;\n     RECT 0 0 40 40 ;\n    LAYER M2 ;\n"
                           "     RECT 0 0 40 9 ;\n")))
    fails("LEF: no supply pin on M8", keepout_case(lef(good_obs, supply="M7")))
    fails("LEF: an unknown statement in a macro",
          lambda report: handoff_lef.read_lef(lef(good_obs).replace("CLASS BLOCK", "DENSITY 3")))
    fails("LEF rewrite: signal wires on a free layer",
          lambda report: handoff_lef.rewrite(lef(good_obs), dict(facts, signal_wire_layers=["M8"]),
                                             ["M8"], "planted"))
    fails("SDC: an if on an unknown condition",
          lambda report: handoff_sdc.derive("if {$other} {\n    set_load 1 [all_outputs]\n}\n",
                                            {"references": [], "corners": []}, False))
    fails("SDC: a variable of the environment left",
          lambda report: handoff_sdc.derive("set_load $::env(LOAD) [all_outputs]\n",
                                            {"references": [], "corners": []}, False))
    fails("SDC: constraint states that differ",
          lambda report: check_states("planted", ["set_load 5.0 [get_ports a]"],
                                      ["set_load 4.0 [get_ports a]"], report))
    fails("netlist: a scan flop missing from the netlist",
          lambda report: check_scan("blk", "scan_in[0] 0 u_a\\[1\\]$_DFF_P_\n",
                                    {"scan_in[0]": "input"}, {"u_b": "SDFHx1_ASAP7_75t_L"}, report))
    fails("netlist: a chain member that is no scan flop",
          lambda report: check_scan("blk", "scan_in[0] 0 u_b\n", {"scan_in[0]": "input"},
                                    {"u_b": "DFFHQNx1_ASAP7_75t_L"}, report))
    fails("supply netlist: a submodule without supply ports",
          lambda report: handoff_pwr.check(
              "module top (a, VDD, VSS);\n inout VDD;\n inout VSS;\nendmodule\n"
              "module sub (a);\n  wire VDD;\nendmodule\n", "top"))
    # The early and late views: a good pair passes, and each planted pair fails, by its content
    # or when read together into a fresh session (tests/cases/handoff_views/planted).
    planted = Path(__file__).resolve().parents[2] / "tests" / "cases" / "handoff_views" / "planted"
    early = planted / "pair_early.lib"
    try:
        good = Report()
        check_pair("blk", early, planted / "pair_late.lib", tech_lef or "", timeout, good)
        if good.failed:
            escaped.append("the good planted pair of views fails: " + " | ".join(good.lines))
        for name in ("pair_late_same_library.lib", "pair_late_checks_differ.lib",
                     "pair_late_earlier.lib"):
            fails(f"Liberty pair: {name}",
                  lambda report, late=planted / name: check_pair("blk", early, late, tech_lef or "",
                                                                 timeout, report))
        same = Report()
        check_pair("blk", early, early, tech_lef or "", timeout, same)
        if not any(line.startswith("  FAIL") and "fresh OpenROAD" in line for line in same.lines):
            escaped.append("Liberty pair: the early view read as its own late view reads")
    except OSError as error:
        escaped.append(f"the planted pairs of views cannot be read: {error}")
    # A pair against the plain view kept beside it: a pair written from the planted plain view
    # passes; a plain view that the pair was not written from, or whose setup time is above the
    # pair's, fails.
    import tempfile
    try:
        with tempfile.TemporaryDirectory() as folder:
            texts, _ = handoff_views.write_views(
                (planted / "view.lib").read_text(),
                handoff_views.read_figures((planted / "good.tsv").read_text()), 0.01, "view.lib")
            pair = {}
            for role in handoff_views.ROLES:
                pair[role] = Path(folder) / f"blk_{role}.lib"
                pair[role].write_text(texts[role])
            good = Report()
            check_plain(planted / "view.lib", pair["early"], pair["late"], good)
            if good.failed:
                escaped.append("the pair written from the planted plain view fails: "
                               + " | ".join(good.lines))
            for name in ("plain_other_view.lib", "plain_setup_above.lib"):
                fails(f"Liberty pair against the plain view: {name}",
                      lambda report, plain=planted / name: check_plain(plain, pair["early"],
                                                                       pair["late"], report))
    except (OSError, handoff_views.ViewError) as error:
        escaped.append(f"the planted plain views cannot be read: {error}")
    if tech_lef:
        import tempfile
        with tempfile.TemporaryDirectory() as folder:
            broken_lib = Path(folder) / "blk.lib"
            broken_lib.write_text('library (blk) {\n  cell ("blk") {\n    pin("a") {\n')
            if run_read("liberty", broken_lib, "blk", tech_lef, timeout)[0] is not None:
                escaped.append("Liberty: a truncated file reads")
            other_lib = Path(folder) / "other.lib"
            other_lib.write_text('library (other) {\n  cell ("other") {\n  }\n}\n')
            if run_read("liberty", other_lib, "blk", tech_lef, timeout)[0] is not None:
                escaped.append("Liberty: a file without the level's cell reads")
            broken_lef = Path(folder) / "blk.lef"
            broken_lef.write_text(lef(good_obs).replace("END blk\n", ""))
            if run_read("lef", broken_lef, "blk", tech_lef, timeout)[0] is not None:
                escaped.append("LEF: a truncated file reads")
    return escaped


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True, help="HANDOFF_OUT")
    parser.add_argument("--work", type=Path, required=True, help="HANDOFF_WORK")
    parser.add_argument("--levels", default="msm_tile surat_msm")
    parser.add_argument("--modes", default="func scan_shift")
    parser.add_argument("--early-late", default="",
                        help="levels with an early and a late Liberty view per corner")
    parser.add_argument("--plain-kept", default="",
                        help="levels of --early-late whose plain Liberty view stays beside the pair")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rcx-rules", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--elapsed", default="", help="the run's time so far, for the manifest")
    args = parser.parse_args(argv)
    # The checks are seen to fail on planted bad inputs first.
    escaped = self_test(args.tech_lef, args.timeout)
    if escaped:
        for name in escaped:
            print(f"handoff: the check passed a planted bad input: {name}", file=sys.stderr)
        return 1
    args.modes = args.modes.split()
    args.early_late = args.early_late.split()
    args.plain_kept = args.plain_kept.split()
    report = Report()
    files: list[str] = []
    started = time.time()
    for level in args.levels.split():
        check_level(level, args, report, files)
    compare_reference(args, report)
    inputs = args.work / "inputs.tsv"
    input_lines = []
    if inputs.is_file():
        for line in inputs.read_text().splitlines():
            if line.startswith("#"):
                continue
            parts = line.split("\t")
            if len(parts) >= 4:
                input_lines.append(f"  {parts[0]}: {parts[1]} ({parts[2]}, {parts[3]} bytes)")
    else:
        report.check(False, f"no list of inputs {inputs}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    text = [
        "Surat-MSM hand-off views (doc/handoff.rst).",
        f"Generated by {GENERATOR} (make handoff) at commit {commit}, "
        f"{time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}.",
        "",
        "Inputs (copied from the flow's build before the views were written):",
        *input_lines,
        "",
        "Files:",
        *files,
        "",
        "Checks:",
        *report.lines,
        "",
        f"Before these checks, {GENERATOR} saw its LEF, SDC, scan chain, supply netlist, Liberty, "
        "Liberty pair, pair against the plain view and LEF read checks fail on planted bad "
        "inputs (self_test).",
        f"{report.failed} check(s) failed." if report.failed else "Every check passed.",
        f"Checks took {time.time() - started:.0f} s" + (f"; make handoff {args.elapsed}" if args.elapsed else "") + ".",
    ]
    manifest = args.out / "MANIFEST.txt"
    manifest.parent.mkdir(parents=True, exist_ok=True)
    manifest.write_text("\n".join(text) + "\n")
    print("\n".join(report.lines))
    print(f"handoff: {manifest}; {report.failed} check(s) failed" if report.failed
          else f"handoff: {manifest}; every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
