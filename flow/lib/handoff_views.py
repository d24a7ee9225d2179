#!/usr/bin/env python3
"""The top's hand-off Liberty views as an early and a late view per corner (doc/handoff.rst,
section Liberty views).

OpenSTA's write_timing_model (flow/lib/abstract.tcl) writes one view per corner: it sets the SDC's
derates aside, and its one clock-to-output delay is the latest, which then also stands for the
earliest. flow/lib/handoff_view_figures.tcl measures, in the same session, each arc's figure with the
SDC's derates ('derated') and without them ('plain'). This script writes two views from
write_timing_model's view and those figures:

``LEVEL_CORNER_early.lib``  library LEVEL_early: clock-to-output the earliest arrival with the
                            derates; read with read_liberty -min
``LEVEL_CORNER_late.lib``   library LEVEL_late: clock-to-output the latest arrival with the
                            derates; read with read_liberty -max

Both carry the same setup and hold requirements with the derates (setup: late data, early clock;
hold: early data, late clock) and write_timing_model's clock tree paths and output transitions.
Where the figures have the requirements at several input transitions (rows 'input_slew', the
transitions of view_check_slews_ps in flow/lib/abstract.tcl), each requirement is a table indexed by
the constrained pin's transition (template msm_check_slew, variable_1 constrained_pin_transition;
the related pin's, the clock's, stays at the view's own transition, view_slew_ps); its value at
the view's transition is the derated figure measured there.
A clock-to-output table keeps its load dependence and is moved by the difference between the
figure and write_timing_model's own value there: with the SDC's load at the output (a 'load' figure),
at the pin's capacitance plus that load, from the arrivals measured with the SDC's loads (the
table's load dependence is the driver's at the lumped load, which leaves the routed wire's
resistance out); without, at the pin's capacitance, from the arrivals without port loads.

It stops (exit 1) when an arc of the view has no figure, when a plain figure differs from the
view's value by more than the tolerance (then the two measured different things), when a figure
names an arc that the view does not have, when a derated margin is smaller than its plain one, or
when an earliest clock-to-output exceeds the latest, or when a requirement lacks a figure at one
of the tables' transitions. ``check`` reads an early and a late view
back and checks the pair (the same checks in both, the same cell and pins, early clock-to-output
at most the late one, distinct library names).
"""

from __future__ import annotations

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

GENERATOR = "flow/lib/handoff_views.py"
ROLES = ("early", "late")
CHECK_TYPES = {"setup_rising": ("rise", "setup"), "setup_falling": ("fall", "setup"),
               "hold_rising": ("rise", "hold"), "hold_falling": ("fall", "hold")}
OUTPUT_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
# The template of the setup and hold tables, and the view's own input transition (ps,
# view_slew_ps of flow/lib/abstract.tcl), at which a table equals the plain view's figure.
CHECK_TEMPLATE = "msm_check_slew"
VIEW_SLEW = 20.0


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------------------------

def read_figures(text: str, source: str = "figures") -> dict[tuple, tuple[float, float | None]]:
    """{(kind, pin, rf, clock, edge, check): (derated, plain)} from flow/lib/handoff_view_figures.tcl, and
    {("load", pin): (load, None)} for the SDC's load at each output (fF),
    {("input_slew", pin, rf, clock, edge, check, slew): (derated, None)} for the requirements at the
    tables' other input transitions, and {("view_slew",): (slew, None)} (ps)."""
    figures = {}
    ended = False
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            raise ViewError(f"{source}:{number}: text after 'end'")
        if line.strip() == "end":
            ended = True
            continue
        words = line.split("\t")
        if words[0] == "view_slew" and len(words) == 2:
            try:
                figures[("view_slew",)] = (float(words[1]), None)
            except ValueError as error:
                raise ViewError(f"{source}:{number}: a transition is not a number: {words[1]}") from error
            continue
        if words[0] == "input_slew" and len(words) == 8:
            try:
                figures[tuple(words[:6]) + (float(words[6]),)] = (float(words[7]), None)
            except ValueError as error:
                raise ViewError(f"{source}:{number}: not a number: {words[6:]}") from error
            continue
        if words[0] == "load" and len(words) == 3:
            try:
                figures[("load", words[1])] = (float(words[2]), None)
            except ValueError as error:
                raise ViewError(f"{source}:{number}: a load is not a number: {words[2]}") from error
            continue
        if len(words) != 8 or words[0] not in ("input", "output"):
            raise ViewError(f"{source}:{number}: cannot read '{line[:80]}'")
        try:
            derated = float(words[6])
            plain = None if words[7] == "none" and words[5].endswith("_sdc_load") else float(words[7])
        except ValueError as error:
            raise ViewError(f"{source}:{number}: a figure is not a number: {words[6:]}") from error
        figures[tuple(words[:6])] = (derated, plain)
    if not ended:
        raise ViewError(f"{source}: truncated (no 'end' line)")
    if not figures:
        raise ViewError(f"{source}: no figures")
    return figures


# ---------------------------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------------------------

def numbers(text: str) -> list[float]:
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def lookup(index: list[float], values: list[float], x: float) -> float:
    """A one-axis table at x, extrapolated linearly beyond its ends, as OpenSTA looks it up."""
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ViewError(f"a table with {len(index)} index points and {len(values)} values")
    i = 0
    while i < len(index) - 2 and x > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


@dataclass
class Arc:
    """One value group of a timing() group: a check's rise_ or fall_constraint, or a
    clock-to-output's cell_rise or cell_fall."""
    pin: str
    clock: str
    edge: str
    kind: str          # input or output
    check: str         # setup, hold (inputs); clock_to_output (outputs)
    rf: str
    line: int          # index of the values(...) line
    header: int = -1   # index of the group's first line
    index: list[float] = field(default_factory=list)
    values: list[float] = field(default_factory=list)
    capacitance: float | None = None


def liberty_arcs(lines: list[str]) -> tuple[list[Arc], dict[str, float], str]:
    """The check and clock-to-output values of a write_timing_model view, the pins'
    capacitances, and its cell name."""
    cell = None
    arcs: list[Arc] = []
    caps: dict[str, float] = {}
    pin = None
    related = None
    timing_type = None
    group = None
    index: list[float] = []
    header = -1
    for number, line in enumerate(lines):
        s = line.strip()
        m = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', s)
        if m:
            cell = m.group(1)
        m = re.match(r'pin\("([^"]+)"\)\s*\{', s)
        if m:
            pin = m.group(1)
            related = timing_type = group = None
            continue
        if pin is None:
            continue
        m = re.match(r"capacitance\s*:\s*([-\d.eE+]+)", s)
        if m and pin not in caps:
            caps[pin] = float(m.group(1))
        if s.startswith("timing()"):
            related = timing_type = group = None
            continue
        m = re.match(r'related_pin\s*:\s*"([^"]+)"', s)
        if m:
            related = m.group(1)
            continue
        m = re.match(r"timing_type\s*:\s*(\w+)", s)
        if m:
            timing_type = m.group(1)
            continue
        m = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|"
                     r"fall_transition)\s*\(", s)
        if m:
            group = m.group(1)
            index = []
            header = number
            continue
        if s.startswith("index_1("):
            index = numbers(s.split("(", 1)[1])
            continue
        if s.startswith("values(") and group is not None:
            values = numbers(s.split("(", 1)[1])
            if timing_type in CHECK_TYPES and group in ("rise_constraint", "fall_constraint"):
                edge, check = CHECK_TYPES[timing_type]
                arcs.append(Arc(pin, related, edge, "input", check, group.split("_")[0], number,
                                header, index, values))
            elif timing_type in OUTPUT_TYPES and group in ("cell_rise", "cell_fall"):
                arcs.append(Arc(pin, related, OUTPUT_TYPES[timing_type], "output",
                                "clock_to_output", group.split("_")[1], number, header, index,
                                values))
            elif timing_type in CHECK_TYPES or timing_type in OUTPUT_TYPES:
                if group not in ("rise_transition", "fall_transition"):
                    raise ViewError(f"line {number + 1}: group {group} in a {timing_type} arc")
            group = None
    if cell is None:
        raise ViewError("no cell in the view")
    for arc in arcs:
        arc.capacitance = caps.get(arc.pin)
    return arcs, caps, cell


def values_line(line: str, values: list[float]) -> str:
    indent = line[:len(line) - len(line.lstrip())]
    return f'{indent}values("{",".join(f"{v:.5f}" for v in values)}");'


def index_text(slews: list[float]) -> str:
    return ", ".join(f"{s:.5f}" for s in slews)


def check_template(slews: list[float]) -> str:
    """The library-level template of the setup and hold tables."""
    return (f"  lu_table_template({CHECK_TEMPLATE}) {{\n"
            f"    variable_1 : constrained_pin_transition;\n"
            f'    index_1("{index_text(slews)}");\n'
            f"  }}")


def slew_tables(figures: dict) -> tuple[list[float], dict[tuple, dict[float, float]]]:
    """The tables' transitions and, per input arc key, its derated requirement at each of them
    (the view's own transition from the 'input' row); empty without 'input_slew' rows."""
    rows = {k: v[0] for k, v in figures.items() if k[0] == "input_slew"}
    if not rows:
        return [], {}
    if ("view_slew",) not in figures:
        raise ViewError("figures at several input transitions without the view's own (view_slew)")
    view_slew = figures[("view_slew",)][0]
    slews = sorted({k[6] for k in rows} | {view_slew})
    tables: dict[tuple, dict[float, float]] = {}
    for key, value in rows.items():
        tables.setdefault(("input",) + key[1:6], {})[key[6]] = value
    for key, table in tables.items():
        if key in figures:
            table[view_slew] = figures[key][0]
    return slews, tables


def write_views(lib_text: str, figures: dict, tolerance: float, source: str,
                above_derates: dict[str, float] | None = None
                ) -> tuple[dict[str, str], list[str]]:
    """The early and the late view's text, and a summary.

    With ``above_derates`` ({"early": E, "late": L}, the level above's cell delay derates), each
    clock-to-output figure is divided by the role's derate, so that the level above, which
    derates the block's cell like any other, restores the derated figure: the SDC's derates are
    alike on every cell and net inside the block, so that the derated arrival is the plain one
    times the derate. The setup and hold requirements keep the derates (the level above's cell
    delay derates do not act on timing checks)."""
    if above_derates is not None:
        if set(above_derates) != set(ROLES) or not all(v > 0 for v in above_derates.values()):
            raise ViewError(f"above_derates needs a positive early and late derate: {above_derates}")
        if above_derates["early"] > above_derates["late"]:
            raise ViewError(f"early derate {above_derates['early']} above the late one "
                            f"{above_derates['late']}")
    lines = lib_text.split("\n")
    arcs, _, cell = liberty_arcs(lines)
    if not arcs:
        raise ViewError("the view has no setup, hold or clock-to-output value")
    out = {role: list(lines) for role in ROLES}
    used = set(k for k in figures if k[0] in ("input_slew", "view_slew"))
    problems = []
    slews, tables = slew_tables(figures)
    extra_tables = sorted(set(tables) - {("input", a.pin, a.rf, a.clock, a.edge, a.check)
                                         for a in arcs if a.kind == "input"})
    if extra_tables:
        problems.append(f"{len(extra_tables)} table(s) for arcs the view does not have, first "
                        f"{' '.join(extra_tables[0])}")
    shifts = {"setup": [], "hold": [], "late": [], "early": []}
    for arc in arcs:
        where = f"{arc.pin} {arc.rf} ({arc.check} against {arc.clock} {arc.edge})"
        if arc.kind == "input":
            key = ("input", arc.pin, arc.rf, arc.clock, arc.edge, arc.check)
            if key not in figures:
                problems.append(f"{where}: no figure")
                continue
            used.add(key)
            derated, plain = figures[key]
            view = arc.values[0]
            if len(arc.values) != 1:
                problems.append(f"{where}: not a scalar check")
                continue
            if abs(plain - view) > tolerance:
                problems.append(f"{where}: the plain figure {plain:.2f} differs from the view's "
                                f"{view:.2f}")
            if derated < plain - tolerance:
                problems.append(f"{where}: derated {derated:.2f} below plain {plain:.2f}")
            shifts[arc.check].append(derated - view)
            if not slews:
                for role in ROLES:
                    out[role][arc.line] = values_line(lines[arc.line], [derated])
                continue
            table = tables.get(key, {})
            missing = [s for s in slews if s not in table]
            if missing:
                problems.append(f"{where}: no figure at {missing[0]:g} ps")
                continue
            indent = lines[arc.line][:len(lines[arc.line]) - len(lines[arc.line].lstrip())]
            row = [table[s] for s in slews]
            if arc.check == "hold":
                # Hold keeps its largest requirement over the measured transitions at
                # every transition. A slower edge delays the early data and lowers the
                # measured hold requirement, but at the top's grid_dr_ready flat timing
                # did not fall with it (the table made the view 6.2 ps kinder there at
                # SS, make flat-views at 5a25c07), so the view takes no such credit.
                row = [max(row)] * len(row)
            for role in ROLES:
                out[role][arc.header] = re.sub(r"\(\s*scalar\s*\)", f"({CHECK_TEMPLATE})",
                                               lines[arc.header])
                out[role][arc.line] = (f'{indent}index_1("{index_text(slews)}");\n'
                                       + values_line(lines[arc.line], row))
        else:
            keys = {role: ("output", arc.pin, arc.rf, arc.clock, arc.edge, role) for role in ROLES}
            missing = [k for k in keys.values() if k not in figures]
            if missing:
                problems.append(f"{where}: no figure {missing[0][5]}")
                continue
            used.update(keys.values())
            if arc.capacitance is None:
                problems.append(f"{where}: the pin has no capacitance")
                continue
            own = lookup(arc.index, arc.values, arc.capacitance)
            late, plain_late = figures[keys["late"]]
            early = figures[keys["early"]][0]
            if abs(plain_late - own) > tolerance:
                problems.append(f"{where}: the plain latest arrival {plain_late:.2f} differs from "
                                f"the view's {own:.2f} at {arc.capacitance} fF")
            if early > late + tolerance:
                problems.append(f"{where}: earliest {early:.2f} after the latest {late:.2f}")
            # With the SDC's load at the pin, the table is set there: at the pin's own
            # capacitance plus that load, the net's load at the level above.
            anchor, at = {"early": early, "late": late}, arc.capacitance
            sdc_keys = {role: keys[role][:5] + (f"{role}_sdc_load",) for role in ROLES}
            if ("load", arc.pin) in figures:
                missing = [k for k in sdc_keys.values() if k not in figures]
                if missing:
                    problems.append(f"{where}: no figure {missing[0][5]}")
                    continue
                used.update(sdc_keys.values())
                used.add(("load", arc.pin))
                at = arc.capacitance + figures[("load", arc.pin)][0]
                anchor = {role: figures[sdc_keys[role]][0] for role in ROLES}
                if anchor["early"] > anchor["late"] + tolerance:
                    problems.append(f"{where}: earliest {anchor['early']:.2f} after the latest "
                                    f"{anchor['late']:.2f} at the SDC's load")
            here = lookup(arc.index, arc.values, at)
            if above_derates is not None:
                anchor = {role: anchor[role] / above_derates[role] for role in ROLES}
            for role in ROLES:
                shifts[role].append(anchor[role] - here)
                out[role][arc.line] = values_line(lines[arc.line],
                                                  [v + anchor[role] - here for v in arc.values])
    # An output without clock-to-output arcs (one that no register reaches) has a load and
    # no other figure.
    extra = sorted(k for k in figures if k not in used and k[0] != "load")
    if extra:
        problems.append(f"{len(extra)} figure(s) for arcs the view does not have, first "
                        f"{' '.join(extra[0])}")
    if problems:
        raise ViewError(f"{len(problems)} problem(s): " + "; ".join(problems[:6]))
    if slews:
        cell_line = next((i for i, line in enumerate(lines)
                          if re.match(r'\s*cell\s*\(', line)), None)
        if cell_line is None:
            raise ViewError("no cell statement")
        for role in ROLES:
            out[role][cell_line] = check_template(slews) + "\n" + out[role][cell_line]
    texts = {}
    for role in ROLES:
        body = "\n".join(out[role])
        body, count = re.subn(r"^library\s*\(\s*\"?[^)\"]+\"?\s*\)",
                              f"library ({cell}_{role})", body, count=1, flags=re.M)
        if count != 1:
            raise ViewError("no library statement")
        which = 'earliest' if role == 'early' else 'latest'
        if above_derates is None:
            c2o = (f"clock-to-output the {which} arrival with the\n   derates. The block's on-chip "
                   f"variation is in the arcs: time the cell without\n   cell delay derates of "
                   f"the level above. */\n")
        else:
            c2o = (f"clock-to-output the {which} arrival with the\n   derates divided by the level "
                   f"above's {role} cell delay derate ({above_derates[role]:g}): time the\n   cell "
                   f"with that derate, as every other cell of the level above. */\n")
        head = (f"/* Generated by {GENERATOR} from {source} (write_timing_model) and the\n"
                f"   per-pin figures of flow/lib/handoff_view_figures.tcl in the same session: the {role}\n"
                f"   view of {cell}, read with read_liberty {'-min' if role == 'early' else '-max'}."
                f"\n   Setup and hold with the SDC's derates (setup: late data, early clock; hold:\n"
                f"   early data, late clock); " + c2o)
        texts[role] = head + body
    summary = []
    for name, values in shifts.items():
        if values:
            summary.append(f"{name} {len(values)} values, moved by {min(values):+.1f} to "
                           f"{max(values):+.1f} ps")
    return texts, summary


# ---------------------------------------------------------------------------------------------
# Pair check
# ---------------------------------------------------------------------------------------------

def check_pair(early_text: str, late_text: str, tolerance: float = 0.01) -> list[str]:
    """Faults of an early and late view pair (empty when it is a pair)."""
    faults = []
    names = []
    for role, text in (("early", early_text), ("late", late_text)):
        m = re.search(r'^library\s*\(\s*"?([^)"\s]+)"?\s*\)', text, re.M)
        names.append(m.group(1) if m else None)
        if not m:
            faults.append(f"the {role} view has no library statement")
    if names[0] is not None and names[0] == names[1]:
        faults.append(f"both views are library {names[0]} (one would replace the other)")
    try:
        early_arcs, early_caps, early_cell = liberty_arcs(early_text.split("\n"))
        late_arcs, late_caps, late_cell = liberty_arcs(late_text.split("\n"))
    except ViewError as error:
        return faults + [str(error)]
    if early_cell != late_cell:
        faults.append(f"cells {early_cell} and {late_cell}")
    if set(early_caps) != set(late_caps):
        faults.append(f"pins differ: {sorted(set(early_caps) ^ set(late_caps))[:4]}")
    key = lambda a: (a.pin, a.clock, a.edge, a.check, a.rf)
    early = {key(a): a for a in early_arcs}
    late = {key(a): a for a in late_arcs}
    if set(early) != set(late):
        faults.append(f"arcs differ: {sorted(set(early) ^ set(late))[:3]}")
    checks = outputs = 0
    for k in sorted(set(early) & set(late)):
        a, b = early[k], late[k]
        if a.kind == "input":
            checks += 1
            if a.values != b.values or a.index != b.index:
                faults.append(f"{k[0]} {k[3]} {k[4]}: {a.values} in the early view, {b.values} "
                              "in the late")
        else:
            outputs += 1
            if len(a.values) != len(b.values) or any(x > y + tolerance
                                                     for x, y in zip(a.values, b.values)):
                faults.append(f"{k[0]} clock-to-output {k[4]}: the early view's is later than "
                              "the late view's")
    if checks == 0 or outputs == 0:
        faults.append(f"{checks} check and {outputs} clock-to-output values in the pair")
    return faults


def strip_header(text: str) -> str:
    """A view's text without the leading comment that this script writes."""
    if text.startswith(f"/* Generated by {GENERATOR}"):
        end = text.find("*/\n")
        if end >= 0:
            return text[end + 3:]
    return text


def as_scalars(text: str, view_slew: float = VIEW_SLEW) -> str:
    """A view's text with its setup and hold tables (template CHECK_TEMPLATE) written as scalars,
    their values at the view's own input transition, and without the template: as the view would
    be with figures at that transition alone."""
    lines = text.split("\n")
    out: list[str] = []
    skip_template = False
    index: list[float] | None = None
    for line in lines:
        s = line.strip()
        if re.match(rf"lu_table_template\(\s*{CHECK_TEMPLATE}\s*\)", s):
            skip_template = True
        if skip_template:
            if s == "}":
                skip_template = False
            continue
        if re.match(rf"(rise|fall)_constraint\(\s*{CHECK_TEMPLATE}\s*\)", s):
            out.append(line.replace(f"({CHECK_TEMPLATE})", "(scalar)"))
            index = []
            continue
        if index is not None and s.startswith("index_1("):
            index = numbers(s.split("(", 1)[1])
            continue
        if index is not None and s.startswith("values("):
            values = numbers(s.split("(", 1)[1])
            out.append(values_line(line, [lookup(index, values, view_slew)]))
            index = None
            continue
        out.append(line)
    return "\n".join(out)


def check_plain_pair(plain_text: str, early_text: str, late_text: str,
                     tolerance: float = 0.01) -> list[str]:
    """Faults of an early and late view pair against the plain view kept beside it (empty when the
    pair was written from that plain view): every line equal but the library statement and the
    values of the check and clock-to-output arcs, and each setup and hold value of the pair at
    least the plain view's (the derates only add margin); a setup or hold table of the pair at its
    value at the view's own input transition (as_scalars)."""
    faults = []
    plain_lines = plain_text.split("\n")
    try:
        plain_arcs, _, _ = liberty_arcs(plain_lines)
    except ViewError as error:
        return [f"the plain view: {error}"]
    moved = {arc.line: arc for arc in plain_arcs}
    for role, text in (("early", early_text), ("late", late_text)):
        lines = as_scalars(strip_header(text)).split("\n")
        if len(lines) != len(plain_lines):
            faults.append(f"the {role} view has {len(lines)} lines, the plain view {len(plain_lines)}")
            continue
        other = []
        for number, (a, b) in enumerate(zip(plain_lines, lines)):
            if a == b:
                continue
            if re.match(r"\s*library\s*\(", a) and re.match(r"\s*library\s*\(", b):
                continue
            arc = moved.get(number)
            if arc is None or not b.strip().startswith("values("):
                other.append(number + 1)
                continue
            if arc.kind == "input":
                value = numbers(b.split("(", 1)[1])
                if len(value) != 1 or value[0] < arc.values[0] - tolerance:
                    faults.append(f"{arc.pin} {arc.check} {arc.rf} against {arc.clock} {arc.edge}: "
                                  f"{value} in the {role} view, below the plain view's "
                                  f"{arc.values[0]:.2f}")
        if other:
            faults.append(f"the {role} view differs from the plain view outside the check and "
                          f"clock-to-output values, first at line {other[0]} ({len(other)} lines)")
    return faults


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("write")
    p.add_argument("--lib", type=Path, required=True, help="write_timing_model's view")
    p.add_argument("--figures", type=Path, required=True, help="flow/lib/handoff_view_figures.tcl's file")
    p.add_argument("--early", type=Path, required=True)
    p.add_argument("--late", type=Path, required=True)
    p.add_argument("--tolerance", type=float, default=0.01, help="plain figure against the view, ps")
    p.add_argument("--above-derates", type=float, nargs=2, metavar=("EARLY", "LATE"),
                   help="the level above's cell delay derates: clock-to-output divided by them")
    p = sub.add_parser("check")
    p.add_argument("--early", type=Path, required=True)
    p.add_argument("--late", type=Path, required=True)
    args = parser.parse_args(argv)
    try:
        if args.command == "write":
            figures = read_figures(args.figures.read_text(), str(args.figures))
            above = (None if args.above_derates is None
                     else dict(zip(ROLES, args.above_derates)))
            texts, summary = write_views(args.lib.read_text(), figures, args.tolerance,
                                         args.lib.name, above)
            for role, path in (("early", args.early), ("late", args.late)):
                path.parent.mkdir(parents=True, exist_ok=True)
                tmp = path.with_name(path.name + ".tmp")
                tmp.write_text(texts[role])
                tmp.replace(path)
            print(f"handoff_views: {args.early.name} and {args.late.name}: " + "; ".join(summary))
            return 0
        faults = check_pair(args.early.read_text(), args.late.read_text())
        for fault in faults:
            print(f"handoff_views: {fault}", file=sys.stderr)
        return 1 if faults else 0
    except (OSError, ViewError) as error:
        print(f"handoff_views: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
