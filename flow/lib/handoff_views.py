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
Each hold table carries its largest requirement over the data pin's transitions, and at least the
requirement measured through the SDC's driving cell (rows 'input_driven') plus that cell's delay
into the view's pin capacitance as a lumped load (rows 'drive'): a level above times the view's
pin as a lumped load, which delays its arrival there more than the routed net does in flat timing.
Where the figures have the outputs' arrivals and transitions at several external loads (rows
'output_load' and 'output_slew', view_output_loads_ff of flow/lib/abstract.tcl), each
clock-to-output and output transition is a table over the pin's capacitance plus those loads,
measured (template msm_load); without them a clock-to-output table keeps write_timing_model's load
dependence (the driver's at the lumped load, which leaves the routed wire's resistance out) and is
moved by the difference between the figure and write_timing_model's own value there: with the
SDC's load at the output (a 'load' figure), at the pin's capacitance plus that load; without, at
the pin's capacitance. Where the figures have the setup, hold and clock-to-output at several clock
transitions (rows 'clock_slew', 'input_clock' and 'output_clock', view_clock_slews_ps), the tables
get a second axis, the clock pin's transition (templates msm_check_slew2, related_pin_transition;
msm_clock_load, input_net_transition by load): each value moved by the figure's change between
the view's clock transition and that one, measured at the view's data transition and without
port loads.

It stops (exit 1) when an arc of the view has no figure, when a plain figure differs from the
view's value by more than the tolerance (then the two measured different things), when a figure
names an arc that the view does not have, when a derated margin is smaller than its plain one, or
when an earliest clock-to-output exceeds the latest, or when a requirement lacks a figure at one
of the tables' transitions, loads or clock transitions, when an arrival measured at the SDC's load
among the loads differs from the one measured with the SDC's loads, or when a kind of figure that
--require names is absent (make handoff requires all three: load_tables, clock_slews, driven). ``check`` reads an early and a late view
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


# Rows of the figures file beside 'input', 'output', 'input_slew', 'load' and 'view_slew', with
# their word counts: the outputs' arrivals and transitions at the external loads of the tables,
# the clock transitions and the figures there, and the inputs through the SDC's driving cell.
EXTRA_ROWS = {"output_load": 8, "output_slew": 6, "clock_slew": 2, "input_clock": 8,
              "output_clock": 8, "input_driven": 7, "drive": 5, "pin_cap": 4}
# Templates of the tables: setup and hold over the data pin's and the clock pin's transition,
# clock-to-output over the clock pin's transition and the load, output transition over the load.
CHECK2_TEMPLATE = "msm_check_slew2"
CLOCK_LOAD_TEMPLATE = "msm_clock_load"
LOAD_TEMPLATE = "msm_load"
# What the hand-off requires of the figures (handoff_views.py write --require ...).
REQUIREMENTS = ("load_tables", "clock_slews", "driven", "pin_caps")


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
        if words[0] in EXTRA_ROWS and len(words) == EXTRA_ROWS[words[0]]:
            try:
                if words[0] == "clock_slew":
                    figures[("clock_slew", float(words[1]))] = (float(words[1]), None)
                elif words[0] == "pin_cap":
                    figures[("pin_cap", words[1])] = (float(words[2]), float(words[3]))
                elif words[0] == "drive":
                    figures[("drive", words[1], words[2])] = (float(words[3]), float(words[4]))
                elif words[0] == "output_slew":
                    figures[("output_slew", words[1], words[2], words[3], float(words[4]))] = (
                        float(words[5]), None)
                elif words[0] == "input_driven":
                    figures[tuple(words[:6])] = (float(words[6]), None)
                else:
                    figures[tuple(words[:6]) + (float(words[6]),)] = (float(words[7]), None)
            except ValueError as error:
                raise ViewError(f"{source}:{number}: not a number: {words[1:]}") from error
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
    lines: list[int] = field(default_factory=list)   # every line of the group, header to '}'
    index2: list[float] = field(default_factory=list)


def liberty_arcs(lines: list[str], transitions: bool = False
                 ) -> tuple[list[Arc], dict[str, float], str]:
    """The check and clock-to-output values of a write_timing_model view (with TRANSITIONS, the
    output transitions of the clock-to-output arcs too, kind 'output_slew'), the pins'
    capacitances, and its cell name."""
    cell = None
    arcs: list[Arc] = []
    caps: dict[str, float] = {}
    pin = None
    related = None
    timing_type = None
    group = None
    index: list[float] = []
    index2: list[float] = []
    pending: Arc | None = None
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
            index2 = []
            header = number
            pending = None
            continue
        if group is not None and s.startswith("index_1("):
            index = numbers(s.split("(", 1)[1])
            continue
        if group is not None and s.startswith("index_2("):
            index2 = numbers(s.split("(", 1)[1])
            continue
        if s.startswith("values(") and group is not None:
            values = numbers(s.split("(", 1)[1])
            if timing_type in CHECK_TYPES and group in ("rise_constraint", "fall_constraint"):
                edge, check = CHECK_TYPES[timing_type]
                pending = Arc(pin, related, edge, "input", check, group.split("_")[0], number,
                              header, index, values, index2=index2)
            elif timing_type in OUTPUT_TYPES and group in ("cell_rise", "cell_fall"):
                pending = Arc(pin, related, OUTPUT_TYPES[timing_type], "output",
                              "clock_to_output", group.split("_")[1], number, header, index,
                              values, index2=index2)
            elif timing_type in OUTPUT_TYPES and transitions:
                pending = Arc(pin, related, OUTPUT_TYPES[timing_type], "output_slew",
                              "transition", group.split("_")[0], number, header, index, values,
                              index2=index2)
            elif timing_type in CHECK_TYPES or timing_type in OUTPUT_TYPES:
                if group not in ("rise_transition", "fall_transition"):
                    raise ViewError(f"line {number + 1}: group {group} in a {timing_type} arc")
            continue
        if group is not None and s.startswith("}"):
            if pending is not None:
                pending.lines = list(range(header, number + 1))
                arcs.append(pending)
            pending = None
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


def rows_text(rows: list[list[float]]) -> str:
    return ", ".join(f'"{",".join(f"{v:.5f}" for v in row)}"' for row in rows)


def group_text(header: str, template: str, index1: list[float], index2: list[float] | None,
               rows: list[list[float]]) -> str:
    """A table group (rise_constraint, cell_rise, ...) with its template, index and values: one
    row of values for each point of index_1, over index_2 (a single row without index_2)."""
    indent = header[:len(header) - len(header.lstrip())]
    name = header.strip().split("(", 1)[0]
    text = [f"{indent}{name}({template}) {{", f'{indent}  index_1("{index_text(index1)}");']
    if index2 is not None:
        text.append(f'{indent}  index_2("{index_text(index2)}");')
    text.append(f"{indent}  values({rows_text(rows)});")
    text.append(f"{indent}}}")
    return "\n".join(text)


def templates(slews: list[float], clock_slews: list[float], loads: list[float]) -> str:
    """The library-level templates of the tables that the figures give."""
    text = []
    if slews and clock_slews:
        text.append(f"  lu_table_template({CHECK2_TEMPLATE}) {{\n"
                    f"    variable_1 : constrained_pin_transition;\n"
                    f"    variable_2 : related_pin_transition;\n"
                    f'    index_1("{index_text(slews)}");\n'
                    f'    index_2("{index_text(clock_slews)}");\n'
                    f"  }}")
    elif slews:
        text.append(check_template(slews))
    if loads:
        if clock_slews:
            text.append(f"  lu_table_template({CLOCK_LOAD_TEMPLATE}) {{\n"
                        f"    variable_1 : input_net_transition;\n"
                        f"    variable_2 : total_output_net_capacitance;\n"
                        f'    index_1("{index_text(clock_slews)}");\n'
                        f'    index_2("{index_text(loads)}");\n'
                        f"  }}")
        text.append(f"  lu_table_template({LOAD_TEMPLATE}) {{\n"
                    f"    variable_1 : total_output_net_capacitance;\n"
                    f'    index_1("{index_text(loads)}");\n'
                    f"  }}")
    return "\n".join(text)


def kinds(figures: dict, kind: str) -> dict[tuple, float]:
    return {k: v[0] for k, v in figures.items() if k[0] == kind}


def write_views(lib_text: str, figures: dict, tolerance: float, source: str,
                require: tuple[str, ...] = (), margin: float = 0.0,
                above_derates: dict[str, float] | None = None
                ) -> tuple[dict[str, str], list[str]]:
    """The early and the late view's text, and a summary. REQUIRE names figures that must be there
    (REQUIREMENTS): the outputs at several loads, the clock transitions, the inputs through the
    driving cell. MARGIN (ps, not negative) is added to every setup and hold requirement and to
    the latest clock-to-output, and taken from the earliest.

    With ``above_derates`` ({"early": E, "late": L}, the level above's cell delay derates), each
    clock-to-output figure is divided by the role's derate, so that the level above, which
    derates the block's cell like any other, restores the derated figure: the SDC's derates are
    alike on every cell and net inside the block, so that the derated arrival is the plain one
    times the derate. The setup and hold requirements keep the derates (the level above's cell
    delay derates do not act on timing checks)."""
    if margin < 0:
        raise ViewError(f"a margin of {margin} ps: it may only make the views less kind")
    if above_derates is not None:
        if set(above_derates) != set(ROLES) or not all(v > 0 for v in above_derates.values()):
            raise ViewError(f"above_derates needs a positive early and late derate: {above_derates}")
        if above_derates["early"] > above_derates["late"]:
            raise ViewError(f"early derate {above_derates['early']} above the late one "
                            f"{above_derates['late']}")
    # The factor on each role's clock-to-output figures.
    scale = {role: 1.0 if above_derates is None else 1.0 / above_derates[role] for role in ROLES}
    sign = {"early": -1.0, "late": 1.0}
    lines = lib_text.split("\n")
    arcs, _, cell = liberty_arcs(lines, transitions=True)
    slew_arcs = {(a.pin, a.clock, a.edge, a.rf): a for a in arcs if a.kind == "output_slew"}
    arcs = [a for a in arcs if a.kind != "output_slew"]
    if not arcs:
        raise ViewError("the view has no setup, hold or clock-to-output value")
    out: dict[str, list[str | None]] = {role: list(lines) for role in ROLES}
    extra_kinds = ("input_slew", "view_slew", "clock_slew", "input_clock", "output_clock",
                   "output_load", "output_slew", "input_driven", "drive", "pin_cap")
    used = set(k for k in figures if k[0] in extra_kinds)
    problems = []
    slews, tables = slew_tables(figures)
    extra_tables = sorted(set(tables) - {("input", a.pin, a.rf, a.clock, a.edge, a.check)
                                         for a in arcs if a.kind == "input"})
    if extra_tables:
        problems.append(f"{len(extra_tables)} table(s) for arcs the view does not have, first "
                        f"{' '.join(extra_tables[0])}")
    view_slew = figures[("view_slew",)][0] if ("view_slew",) in figures else VIEW_SLEW
    clock_slews = sorted({k[1] for k in figures if k[0] == "clock_slew"})
    if clock_slews and view_slew not in clock_slews:
        clock_slews = sorted(clock_slews + [view_slew])
    input_clock = kinds(figures, "input_clock")
    output_clock = kinds(figures, "output_clock")
    output_load = kinds(figures, "output_load")
    output_slew = kinds(figures, "output_slew")
    loads = sorted({k[6] for k in output_load})
    driven = kinds(figures, "input_driven")
    drive = {k[1:]: v for k, v in figures.items() if k[0] == "drive"}
    # The input pins' capacitance: write_timing_model's is the net's max; the early view takes
    # the min (rows 'pin_cap'), which the level above's early analysis sees.
    pin_caps = {k[1]: v for k, v in figures.items() if k[0] == "pin_cap"}
    role_caps: dict[str, dict[str, float]] = {"early": {}, "late": {}}
    cap_lines: dict[str, int] = {}
    current = None
    direction = None
    for number, line in enumerate(lines):
        m = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if m:
            current = m.group(1)
            direction = None
            continue
        m = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if m:
            direction = m.group(1)
        m = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
        if m and current is not None and current not in cap_lines:
            cap_lines[current] = number
            own = float(m.group(1))
            role_caps["late"][current] = own
            role_caps["early"][current] = own
            # A supply pin (VDD, VSS: an input without capacitance or figure) keeps its 0.
            if pin_caps and direction == "input" and not (current not in pin_caps and own == 0.0):
                if current not in pin_caps:
                    problems.append(f"{current}: no capacitance figure")
                    continue
                low, high = pin_caps[current]
                if abs(high - own) > max(tolerance, 0.01) or low > high + tolerance:
                    problems.append(f"{current}: the net's capacitance {low:.4f} to {high:.4f} fF "
                                    f"against the view's {own:.4f} fF")
                    continue
                role_caps["early"][current] = low
    for name, present in (("load_tables", bool(loads)), ("clock_slews", bool(clock_slews)),
                          ("driven", bool(driven) and bool(drive)), ("pin_caps", bool(pin_caps))):
        if name in require and not present:
            problems.append(f"no figures for {name.replace('_', ' ')}")
    shifts = {"setup": [], "hold": [], "late": [], "early": [], "hold_drive": []}

    def replace(role: str, arc: Arc, text: str) -> None:
        out[role][arc.lines[0]] = text
        for number in arc.lines[1:]:
            out[role][number] = None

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
                row = [derated]
            else:
                table = tables.get(key, {})
                missing = [x for x in slews if x not in table]
                if missing:
                    problems.append(f"{where}: no figure at {missing[0]:g} ps")
                    continue
                row = [table[x] for x in slews]
            if arc.check == "hold":
                # Hold keeps its largest requirement over the measured transitions at
                # every transition. A slower edge delays the early data and lowers the
                # measured hold requirement, but at the top's grid_dr_ready flat timing
                # did not fall with it (the table made the view 6.2 ps kinder there at
                # SS, make flat-views at 5a25c07), so the view takes no such credit.
                largest = max(row)
                # Through the SDC's driving cell: the margin from the driving cell's input
                # plus that cell's delay into the view's pin capacitance, which the level
                # above counts before the requirement (the pin is a lumped load there).
                if driven or drive:
                    if ("input_driven",) + key[1:] not in driven or (arc.pin, arc.rf) not in drive:
                        problems.append(f"{where}: no figure through the driving cell")
                        continue
                    through = driven[("input_driven",) + key[1:]] + drive[(arc.pin, arc.rf)][0]
                    shifts["hold_drive"].append(through - largest)
                    largest = max(largest, through)
                row = [largest] * len(row)
            row = [v + margin for v in row]
            if clock_slews:
                deltas = []
                for c in clock_slews:
                    if c == view_slew:
                        deltas.append(0.0)
                        continue
                    k = ("input_clock",) + key[1:] + (c,)
                    if k not in input_clock:
                        problems.append(f"{where}: no figure at the clock transition {c:g} ps")
                        break
                    deltas.append(input_clock[k] - derated)
                if len(deltas) != len(clock_slews):
                    continue
                rows = [[v + d for d in deltas] for v in row]
                text = group_text(lines[arc.header], CHECK2_TEMPLATE if slews else CHECK2_TEMPLATE,
                                  slews or [view_slew], clock_slews, rows)
                for role in ROLES:
                    replace(role, arc, text)
                continue
            if not slews:
                for role in ROLES:
                    out[role][arc.line] = values_line(lines[arc.line], row)
                continue
            text = group_text(lines[arc.header], CHECK_TEMPLATE, slews, None, [row])
            for role in ROLES:
                replace(role, arc, text)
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
            sdc_load = None
            if ("load", arc.pin) in figures:
                missing = [k for k in sdc_keys.values() if k not in figures]
                if missing:
                    problems.append(f"{where}: no figure {missing[0][5]}")
                    continue
                used.update(sdc_keys.values())
                used.add(("load", arc.pin))
                sdc_load = figures[("load", arc.pin)][0]
                at = arc.capacitance + sdc_load
                anchor = {role: figures[sdc_keys[role]][0] for role in ROLES}
                if anchor["early"] > anchor["late"] + tolerance:
                    problems.append(f"{where}: earliest {anchor['early']:.2f} after the latest "
                                    f"{anchor['late']:.2f} at the SDC's load")
            anchor = {role: anchor[role] * scale[role] for role in ROLES}
            if not loads:
                here = lookup(arc.index, arc.values, at)
                for role in ROLES:
                    shifts[role].append(anchor[role] - here)
                    out[role][arc.line] = values_line(
                        lines[arc.line],
                        [v + anchor[role] - here + sign[role] * margin for v in arc.values])
                continue
            # The arrivals measured at each external load: the table over the pin's capacitance
            # plus the load, and the port's transitions there.
            index = [arc.capacitance + x for x in loads]
            role_index = {role: [role_caps[role].get(arc.pin, arc.capacitance) + x for x in loads]
                          for role in ROLES}
            slew_arc = slew_arcs.get((arc.pin, arc.clock, arc.edge, arc.rf))
            if slew_arc is None:
                problems.append(f"{where}: no output transition table")
                continue
            rows_by_role = {}
            slews_by_role = {}
            for role in ROLES:
                values = [output_load.get(("output_load",) + keys[role][1:] + (x,)) for x in loads]
                transitions = [output_slew.get(("output_slew", arc.pin, arc.rf, role, x))
                               for x in loads]
                if None in values or None in transitions:
                    problems.append(f"{where}: no {role} figure at every load")
                    break
                values = [v * scale[role] for v in values]
                if sdc_load is not None and sdc_load in loads:
                    measured = values[loads.index(sdc_load)]
                    if abs(measured - anchor[role]) > max(tolerance, 0.05):
                        problems.append(f"{where}: the {role} arrival at the SDC's load "
                                        f"{measured:.2f} differs from the figure with its loads "
                                        f"{anchor[role]:.2f}")
                rows_by_role[role] = [v + sign[role] * margin for v in values]
                slews_by_role[role] = transitions
                shifts[role].append(lookup(index, values, at) - lookup(arc.index, arc.values, at))
            if len(rows_by_role) != len(ROLES):
                continue
            for role in ROLES:
                values = rows_by_role[role]
                if clock_slews:
                    deltas = []
                    for c in clock_slews:
                        if c == view_slew:
                            deltas.append(0.0)
                            continue
                        k = ("output_clock",) + keys[role][1:] + (c,)
                        if k not in output_clock:
                            problems.append(f"{where}: no {role} figure at the clock transition "
                                            f"{c:g} ps")
                            break
                        deltas.append((output_clock[k] - figures[keys[role]][0]) * scale[role])
                    if len(deltas) != len(clock_slews):
                        break
                    text = group_text(lines[arc.header], CLOCK_LOAD_TEMPLATE, clock_slews,
                                      role_index[role], [[v + d for v in values] for d in deltas])
                else:
                    text = group_text(lines[arc.header], LOAD_TEMPLATE, role_index[role], None,
                                      [values])
                replace(role, arc, text)
                replace(role, slew_arc, group_text(lines[slew_arc.header], LOAD_TEMPLATE,
                                                   role_index[role], None, [slews_by_role[role]]))
    # An output without clock-to-output arcs (one that no register reaches) has a load and
    # no other figure; the transitions and the drive figures of pins that have no arc of
    # their kind are not used.
    extra = sorted(k for k in figures if k not in used and k[0] != "load")
    if extra:
        problems.append(f"{len(extra)} figure(s) for arcs the view does not have, first "
                        f"{' '.join(str(w) for w in extra[0])}")
    if problems:
        raise ViewError(f"{len(problems)} problem(s): " + "; ".join(problems[:6]))
    if pin_caps:
        for pin, number in cap_lines.items():
            out["early"][number] = re.sub(r"(capacitance\s*:\s*)[-\d.eE+]+",
                                          lambda m: f"{m.group(1)}{role_caps['early'][pin]:.4f}",
                                          lines[number])
    template_text = templates(slews if (slews or clock_slews) else [],
                              clock_slews, loads)
    if clock_slews and not slews:
        template_text = templates([view_slew], clock_slews, loads)
    if template_text:
        cell_line = next((i for i, line in enumerate(lines)
                          if re.match(r'\s*cell\s*\(', line)), None)
        if cell_line is None:
            raise ViewError("no cell statement")
        for role in ROLES:
            out[role][cell_line] = template_text + "\n" + out[role][cell_line]
    texts = {}
    for role in ROLES:
        body = "\n".join(line for line in out[role] if line is not None)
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
    names = {"hold_drive": "hold through the driving cell against the tables' largest"}
    for name, values in shifts.items():
        if values:
            summary.append(f"{names.get(name, name)} {len(values)} values, moved by "
                           f"{min(values):+.1f} to {max(values):+.1f} ps")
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


def lookup2(index1: list[float], index2: list[float], values: list[float], x: float,
            y: float) -> float:
    """A two-axis table (values row by row over index_2, one row for each point of index_1) at
    (x, y), linear in each axis and extrapolated beyond the ends, as OpenSTA looks it up; a
    one-axis table (no index_2) at x."""
    if not index2:
        return lookup(index1, values, x)
    if len(values) != len(index1) * len(index2):
        raise ViewError(f"a table of {len(index1)} x {len(index2)} points with {len(values)} values")
    rows = [lookup(index2, values[i * len(index2):(i + 1) * len(index2)], y)
            for i in range(len(index1))]
    return lookup(index1, rows, x)


def skeleton(text: str) -> list[tuple[int, str]]:
    """A view's lines without what the pair writes differently from the plain view: the
    library statement's name, the tables' templates of this script, and inside the setup, hold
    and clock-to-output arcs each table's template, index and values (the group's name stays);
    each line with its number."""
    out: list[tuple[int, str]] = []
    lines = text.split("\n")
    templates_of_script = (CHECK_TEMPLATE, CHECK2_TEMPLATE, CLOCK_LOAD_TEMPLATE, LOAD_TEMPLATE)
    skip_template = False
    timing_type = None
    in_group = False
    for number, line in enumerate(lines, 1):
        s = line.strip()
        m = re.match(r"lu_table_template\(\s*(\w+)\s*\)", s)
        if m and m.group(1) in templates_of_script:
            skip_template = True
        if skip_template:
            if s == "}":
                skip_template = False
            continue
        if re.match(r"library\s*\(", s):
            out.append((number, "library"))
            continue
        if s.startswith("timing()"):
            timing_type = None
        m = re.match(r"timing_type\s*:\s*(\w+)", s)
        if m:
            timing_type = m.group(1)
        m = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|"
                     r"fall_transition)\s*\(", s)
        if m and (timing_type in CHECK_TYPES or timing_type in OUTPUT_TYPES):
            out.append((number, m.group(1)))
            in_group = True
            continue
        if in_group:
            if s == "}":
                in_group = False
                out.append((number, s))
            continue
        if re.match(r"capacitance\s*:", s):
            out.append((number, "capacitance"))
            continue
        out.append((number, line))
    return out


def check_plain_pair(plain_text: str, early_text: str, late_text: str,
                     tolerance: float = 0.01, view_slew: float = VIEW_SLEW) -> list[str]:
    """Faults of an early and late view pair against the plain view kept beside it (empty when the
    pair was written from that plain view): every line equal but the library statement, the
    templates of this script and the tables of the check and clock-to-output arcs, and each setup
    and hold value of the pair, at the view's own transition of the data and the clock pin, at
    least the plain view's (the derates only add margin)."""
    faults = []
    try:
        plain_arcs, plain_caps, _ = liberty_arcs(plain_text.split("\n"))
    except ViewError as error:
        return [f"the plain view: {error}"]
    plain_skeleton = skeleton(plain_text)
    key = lambda a: (a.pin, a.clock, a.edge, a.check, a.rf)
    for role, text in (("early", early_text), ("late", late_text)):
        body = strip_header(text)
        pair_skeleton = skeleton(body)
        other = [n for (n, a), (_, b) in zip(plain_skeleton, pair_skeleton) if a != b]
        if len(pair_skeleton) != len(plain_skeleton):
            first = other[0] if other else min(len(plain_skeleton), len(pair_skeleton))
            faults.append(f"the {role} view differs from the plain view outside the check and "
                          f"clock-to-output values, first at line {first} (the {role} view has "
                          f"{len(pair_skeleton)} such lines, the plain view {len(plain_skeleton)})")
            continue
        if other:
            faults.append(f"the {role} view differs from the plain view outside the check and "
                          f"clock-to-output values, first at line {other[0]} ({len(other)} lines)")
        try:
            found, pair_caps, _ = liberty_arcs(body.split("\n"))
            pair_arcs = {key(a): a for a in found}
        except ViewError as error:
            faults.append(f"the {role} view: {error}")
            continue
        # Pin capacitances: the late view's the plain view's, the early view's no larger.
        for pin, cap in plain_caps.items():
            mine = pair_caps.get(pin)
            if mine is None or mine > cap + tolerance or (role == "late" and mine < cap - tolerance):
                faults.append(f"{pin}: capacitance {mine} in the {role} view against the plain "
                              f"view's {cap}")
        for arc in plain_arcs:
            if arc.kind != "input":
                continue
            mine = pair_arcs.get(key(arc))
            if mine is None:
                faults.append(f"{arc.pin} {arc.check} {arc.rf} against {arc.clock} {arc.edge}: "
                              f"not in the {role} view")
                continue
            index1 = mine.index or [view_slew]
            value = lookup2(index1, mine.index2, mine.values, view_slew, view_slew) \
                if mine.index else mine.values[0]
            if value < arc.values[0] - tolerance:
                faults.append(f"{arc.pin} {arc.check} {arc.rf} against {arc.clock} {arc.edge}: "
                              f"[{value}] in the {role} view, below the plain view's "
                              f"{arc.values[0]:.2f}")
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
    p.add_argument("--margin", type=float, default=0.0,
                   help="ps added to setup, hold and the latest clock-to-output, taken from the "
                        "earliest")
    p.add_argument("--require", default="",
                   help=f"figures that must be there: some of {' '.join(REQUIREMENTS)}")
    p.add_argument("--above-derates", type=float, nargs=2, metavar=("EARLY", "LATE"),
                   help="the level above's cell delay derates: clock-to-output divided by them")
    p = sub.add_parser("check")
    p.add_argument("--early", type=Path, required=True)
    p.add_argument("--late", type=Path, required=True)
    args = parser.parse_args(argv)
    try:
        if args.command == "write":
            figures = read_figures(args.figures.read_text(), str(args.figures))
            require = tuple(args.require.split())
            unknown = [r for r in require if r not in REQUIREMENTS]
            if unknown:
                raise ViewError(f"--require: unknown {' '.join(unknown)}")
            above = (None if args.above_derates is None
                     else dict(zip(ROLES, args.above_derates)))
            texts, summary = write_views(args.lib.read_text(), figures, args.tolerance,
                                         args.lib.name, require, args.margin, above)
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
