#!/usr/bin/env python3
"""The levels' Liberty views against flat timing of the routed design (doc/flat_timing.rst,
section Views against flat timing).

Three commands, run by flow/lib/flat_views.mk (make flat-views):

``sdc``      the SDC of the comparison sessions: the top's hand-off SDC of mode func with each
             '-reference_pin [get_pins {...}]' left out, so that the port budgets count from the
             clock's edge at the port, which the wrapper of the view has too;
``wrapper``  a netlist with one instance of a Liberty view, its ports those of the view's cell;
``compare``  reads the sessions' figures (flow/lib/flat_views.tcl: flat, top_view, tile_view,
             tile_pair at each corner), writes the tables to the output folder and an excerpt,
             and judges.

The comparison. Every session times the same design under the same SDC, so a figure differs
between two sessions only by what the view models differently:

* surat_msm view: each port's worst setup and hold slack in the wrapper of the view against the
  flat session's, port by port; the difference view minus flat is how much kinder the view is.
  The top_view session must have read the top's early view with read_liberty -min and its late
  view with -max, with the view's cell kept from cell delay derates (its records view_read and
  view_derate), as the chip's owner reads them; otherwise ``compare`` fails.
  The clock: the view's clock tree path on clk against the flat latencies from the clk port.
* msm_tile view: at each pin of each of the eight tiles, the worst slack of the paths through the
  pin with the view in the top (as the flow and sign-off time the top) against flat; the
  difference is again how much kinder the view is. The requirement at the pin is given in the
  view's frame: for an input, the view's setup and hold time against the tile's clock pin
  (from the Liberty) and the flat one that would give the flat slack (the view's plus the
  difference); for an output, the clock-to-output delay at the pin, late and early. The view's
  setup and hold times are also derived from the view session's arrivals and slacks, and must
  equal the Liberty's (a check of the frame). The clock: the view's clock tree path against each
  tile's register latencies behind its clock pin.
* msm_tile early and late views: the same, with the tile_pair session, which reads the tile's
  early view with read_liberty -min and its late view with -max, the tile's cell with the SDC's
  cell delay derates (the pair is written for a level above that derates it as any cell; its
  records view_read and view_derate; otherwise ``compare`` fails), as the top's flow, sign-off
  and view sessions of the hand-off read them. The requirement at an input is the pair's
  setup or hold time (the same in both views, taken from the late one).

A pair of views (the top's, the tile's early and late) whose setup or hold requirement at a pin
is kinder than flat timing by more than the threshold (5 ps; the tile's pair may have its own,
--tile-pair-threshold) is a defect. A port or pin that flat timing constrains and the view does
not is a defect too (the view cannot show those paths). The tile's plain view, which the top's flow
and sign-off were built with and which the hand-off keeps as it was, is compared and reported
the same way but not judged. ``compare`` exits with 1 on a defect, and also when
a session's file is missing, truncated (no 'end' line), holds an error record or a line it cannot
read, or when a figure that the comparison needs is absent.
"""

from __future__ import annotations

import argparse
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

GENERATOR = "flow/lib/flat_views.py"
SESSIONS = ("flat", "top_view", "tile_view", "tile_pair")
# The views of each pair session: the session, the Liberty cell, and its name in the report.
PAIR_SESSIONS = {"top_view": "surat_msm", "tile_pair": "msm_tile"}
# The cell delay derates that each pair session keeps on the view's cell: none on the top's (its
# pair carries its on-chip variation, as the chip's owner reads it), the SDC's 5% on the tile's
# (its pair is written for a level above that derates it as any cell, handoff_views.py
# --above-derates), as the top's flow, sign-off and hand-off read it.
PAIR_DERATES = {"top_view": (1.0, 1.0), "tile_pair": (0.95, 1.05)}
# The tile's early and late views' name in the report.
PAIR_VIEW = "msm_tile early/late"
KINDER_EPSILON = 0.05


class ViewsError(Exception):
    pass


# ---------------------------------------------------------------------------------------------
# SDC and wrapper
# ---------------------------------------------------------------------------------------------

REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


def comparison_sdc(text: str, source: str) -> str:
    lines = []
    count = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not line.lstrip().startswith("#"):
            line, n = REFERENCE.subn("", line)
            count += n
            if "-reference_pin" in line:
                raise ViewsError(f"{source}:{number}: a -reference_pin that this script cannot read")
        lines.append(line)
    if count == 0:
        raise ViewsError(f"{source}: no -reference_pin to leave out (not a hand-off SDC?)")
    body = "\n".join(lines)
    head = (f"# Generated by {GENERATOR} from {source}: the same constraints with the {count} "
            "'-reference_pin' options left out,\n# so that the port budgets count from the "
            "clock's edge at the port in every comparison session.\n")
    return head + body


@dataclass
class LibPin:
    direction: str = ""
    setup: list[float] = field(default_factory=list)
    hold: list[float] = field(default_factory=list)
    # The values of setup and hold tables (indexed by the pin's input transition, as the hand-off's
    # early and late views write them).
    setup_table: list[float] = field(default_factory=list)
    hold_table: list[float] = field(default_factory=list)
    min_tree: list[float] = field(default_factory=list)
    max_tree: list[float] = field(default_factory=list)
    clk_to_q: int = 0


def parse_liberty(text: str) -> tuple[str, dict[str, LibPin], dict[str, str]]:
    """A Liberty view's cell name, its pins (bits) with their check values and clock tree paths,
    and its buses {name: direction}."""
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not cell:
        raise ViewsError("no cell in the Liberty file")
    pins: dict[str, LibPin] = {}
    buses: dict[str, str] = {}
    lines = text.split("\n")
    current = None
    bus = None
    timing_type = None
    pending: list[str] = []
    depth = 0
    pin_depth = bus_depth = timing_depth = -1
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            current = pins.setdefault(match.group(1), LibPin())
            pin_depth = depth
        match_bus = re.match(r'bus\("([^"]+)"\)\s*\{', stripped)
        if match_bus:
            bus = match_bus.group(1)
            bus_depth = depth
        if stripped.startswith("timing()") and current is not None:
            timing_type = None
            timing_depth = depth
            pending = []
        direction = re.match(r"direction\s*:\s*(\w+)", stripped)
        if direction:
            if current is not None and depth == pin_depth + 1:
                current.direction = direction.group(1)
            elif bus is not None and current is None and depth == bus_depth + 1:
                buses[bus] = direction.group(1)
        kind = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if kind and timing_depth >= 0:
            timing_type = kind.group(1)
        if timing_depth >= 0 and re.match(r"values\(", stripped):
            values = re.findall(r"[-\d.]+", stripped.split("(", 1)[1])
            pending.append(values[0] if len(values) == 1 else values)
        depth += stripped.count("{") - stripped.count("}")
        if timing_depth >= 0 and depth <= timing_depth:
            scalars = [float(v) for v in pending if isinstance(v, str)]
            tables = [float(v) for values in pending if isinstance(values, list) for v in values]
            if timing_type == "setup_rising":
                current.setup.extend(scalars)
                current.setup_table.extend(tables)
            elif timing_type == "hold_rising":
                current.hold.extend(scalars)
                current.hold_table.extend(tables)
            elif timing_type == "min_clock_tree_path":
                current.min_tree.extend(scalars)
            elif timing_type == "max_clock_tree_path":
                current.max_tree.extend(scalars)
            elif timing_type == "rising_edge":
                current.clk_to_q += 1
            timing_depth = -1
        if current is not None and depth <= pin_depth:
            current = None
            pin_depth = -1
        if bus is not None and depth <= bus_depth:
            bus = None
            bus_depth = -1
    return cell.group(1), pins, buses


def wrapper(lib_text: str, module: str) -> str:
    cell, pins, buses = parse_liberty(lib_text)
    ports: dict[str, tuple[str, int | None, int | None]] = {}
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            direction = buses.get(base) or pin.direction
            lo, hi = ports.get(base, (direction, bit, bit))[1:]
            ports[base] = (direction, min(lo, bit), max(hi, bit))
        else:
            if not pin.direction:
                raise ViewsError(f"pin {name} has no direction")
            ports[name] = (pin.direction, None, None)
    names = sorted(ports)
    lines = [f"// Generated by {GENERATOR}: one instance of the Liberty view of {cell}.",
             f"module {module} ({', '.join(names)});"]
    for name in names:
        direction, lo, hi = ports[name]
        width = f" [{hi}:{lo}]" if lo is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_view (\n    {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------------------------

FIELDS = {"port": 5, "tile_pin": 7, "tile_arr": 11, "tile_clk": 4, "clock": 4, "view_read": 3,
          "view_derate": 4}


def number(text: str, where: str) -> float | None:
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError as error:
        raise ViewsError(f"{where}: '{text}' is not a number") from error


@dataclass
class Session:
    ports: dict[str, tuple[str, float | None, float | None]] = field(default_factory=dict)
    tile_pins: dict[tuple[str, str], tuple[str, float | None, float | None, int]] = field(default_factory=dict)
    tile_arr: dict[tuple[str, str], list[float | None]] = field(default_factory=dict)
    tile_clk: dict[str, tuple[float | None, float | None]] = field(default_factory=dict)
    clock: dict[str, tuple[float | None, float | None]] = field(default_factory=dict)
    views: dict[str, str] = field(default_factory=dict)
    view_derate: dict[str, tuple[float | None, float | None]] = field(default_factory=dict)
    header: list[str] = field(default_factory=list)


def read_session(path: Path) -> Session:
    if not path.is_file():
        raise ViewsError(f"{path}: missing")
    session = Session()
    lines = path.read_text().split("\n")
    ended = False
    for number_, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            session.header.append(line[1:].strip())
            continue
        where = f"{path.name}:{number_}"
        if ended:
            raise ViewsError(f"{where}: text after 'end'")
        words = line.split("\t")
        kind = words[0]
        if kind == "end":
            ended = True
            continue
        if kind == "error":
            raise ViewsError(f"{where}: the session recorded an error: {' '.join(words[1:])}")
        if kind not in FIELDS or len(words) != FIELDS[kind]:
            raise ViewsError(f"{where}: cannot read '{line[:80]}'")
        if kind == "port":
            session.ports[words[1]] = (words[2], number(words[3], where), number(words[4], where))
        elif kind == "tile_pin":
            try:
                loads = int(words[6])
            except ValueError as error:
                raise ViewsError(f"{where}: load count '{words[6]}'") from error
            session.tile_pins[(words[1], words[2])] = (words[3], number(words[4], where),
                                                       number(words[5], where), loads)
        elif kind == "tile_arr":
            session.tile_arr[(words[1], words[2])] = [number(w, where) for w in words[3:]]
        elif kind == "tile_clk":
            session.tile_clk[words[1]] = (number(words[2], where), number(words[3], where))
        elif kind == "clock":
            session.clock[words[1]] = (number(words[2], where), number(words[3], where))
        elif kind == "view_read":
            if words[1] in session.views:
                raise ViewsError(f"{where}: a second view read as '{words[1]}'")
            session.views[words[1]] = words[2]
        elif kind == "view_derate":
            session.view_derate[words[1]] = (number(words[2], where), number(words[3], where))
    if not ended:
        raise ViewsError(f"{path}: truncated (no 'end' line)")
    return session


# ---------------------------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------------------------

def top_group(name: str, direction: str) -> str:
    base = name.split("[")[0]
    if base in ("rst_n", "apb_presetn"):
        return "resets (rst_n, apb_presetn)"
    if base == "scan_en":
        return "scan_en"
    for prefix in ("part_", "grid_", "res_", "apb_", "scan_"):
        if base.startswith(prefix):
            return f"{prefix}* {'in' if direction == 'input' else 'out'}"
    return f"other {'in' if direction == 'input' else 'out'}"


def tile_group(name: str) -> str:
    base = name.split("[")[0]
    if base.startswith("op_"):
        return "op_* in"
    if base in ("stall", "cfg_parity", "rd_data", "rst_sync_n", "scan_in", "scan_en"):
        return f"{base} in"
    for prefix in ("rd_", "acc_", "psum_"):
        if base.startswith(prefix):
            return f"{prefix}* out"
    if base == "scan_out":
        return "scan_out out"
    return f"{base} (other)"


# ---------------------------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------------------------

@dataclass
class Row:
    """One pin's check: the view's figure, flat's, and how much kinder the view is."""
    view: str          # surat_msm or msm_tile
    corner: str
    block: str         # "" for the top's ports, the tile instance for tile pins
    pin: str
    group: str
    check: str         # setup or hold
    view_slack: float | None
    flat_slack: float | None
    view_req: float | None = None    # requirement in the view's frame (tile pins)
    flat_req: float | None = None
    req_name: str = ""

    @property
    def kinder(self) -> float | None:
        if self.view_slack is None or self.flat_slack is None:
            return None
        return self.view_slack - self.flat_slack

    @property
    def state(self) -> str:
        """both, flat_only (the view does not constrain it), view_only, none."""
        if self.view_slack is not None and self.flat_slack is not None:
            return "both"
        if self.flat_slack is not None:
            return "flat_only"
        if self.view_slack is not None:
            return "view_only"
        return "none"


def sdc_clock(text: str) -> tuple[float, float, float]:
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", text)
    if not (period and setup and hold):
        raise ViewsError("the SDC has no clk period or uncertainty")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def check_pair_read(corner: str, kind: str, view: Session) -> str:
    """A pair session (top_view, tile_pair) read its level's views as the level above reads them:
    an early view with read_liberty -min, a late one with -max, the view's cell (PAIR_SESSIONS)
    without cell delay derates. Returns a line for the report."""
    if set(view.views) != {"min", "max"} or view.views["min"] == view.views["max"]:
        raise ViewsError(f"{corner}: the {kind} session did not read an early view with "
                         f"read_liberty -min and a late view with -max (read: "
                         f"{', '.join(f'{k} {Path(v).name}' for k, v in sorted(view.views.items())) or 'none'})")
    if (set(view.view_derate) != {PAIR_SESSIONS[kind]}
            or list(view.view_derate.values())[0] != PAIR_DERATES[kind]):
        raise ViewsError(f"{corner}: the {kind} session did not give the view's cell "
                         f"{PAIR_SESSIONS[kind]} the cell delay derates {PAIR_DERATES[kind]} "
                         f"({view.view_derate or 'no record'})")
    early, late = PAIR_DERATES[kind]
    derates = ("without cell delay derates" if (early, late) == (1.0, 1.0)
               else f"with the SDC's cell delay derates {early:.2f}/{late:.2f}")
    return (f"  views read: {Path(view.views['min']).name} (-min), {Path(view.views['max']).name} "
            f"(-max); cell {list(view.view_derate)[0]} {derates}")


def compare_top(corner: str, flat: Session, view: Session) -> list[Row]:
    rows = []
    if not flat.ports or not view.ports:
        raise ViewsError(f"{corner}: no port figures in the flat or the top_view session")
    missing = sorted(set(flat.ports) ^ set(view.ports))
    if missing:
        raise ViewsError(f"{corner}: ports in one session only: {missing[:5]}")
    for name, (direction, f_setup, f_hold) in sorted(flat.ports.items()):
        v_direction, v_setup, v_hold = view.ports[name]
        if v_direction != direction:
            raise ViewsError(f"{corner}: port {name} is {direction} in flat, {v_direction} in the view")
        group = top_group(name, direction)
        rows.append(Row("surat_msm", corner, "", name, group, "setup", v_setup, f_setup))
        rows.append(Row("surat_msm", corner, "", name, group, "hold", v_hold, f_hold))
    return rows


def outside(value: float, table: list[float]) -> float:
    """How far VALUE lies outside the range of a table's values widened by a quarter of its span
    on each side (0 within it): a transition at a pin beyond the table's last index (320 ps) is
    extrapolated from its last two values."""
    low, high = min(table), max(table)
    margin = 0.25 * (high - low)
    return max(0.0, low - margin - value, value - high - margin)


def compare_tile(corner: str, flat: Session, view: Session, lib: dict[str, LibPin],
                 clock: tuple[float, float, float], name: str = "msm_tile",
                 kind: str = "tile_view") -> tuple[list[Row], float]:
    """Rows of the tile pins (view NAME), and the largest difference between the view's setup and
    hold times derived from the view session (KIND) and the Liberty's (the frame check)."""
    period, u_setup, u_hold = clock
    rows = []
    if not flat.tile_pins or not view.tile_pins:
        raise ViewsError(f"{corner}: no tile pin figures in the flat or the {kind} session")
    missing = sorted(set(flat.tile_pins) ^ set(view.tile_pins))
    if missing:
        raise ViewsError(f"{corner}: tile pins in one session only: {missing[:5]}")
    frame = 0.0
    for key, (direction, f_setup, f_hold, _) in sorted(flat.tile_pins.items()):
        tile, pin = key
        v_direction, v_setup, v_hold, loads = view.tile_pins[key]
        if v_direction != direction:
            raise ViewsError(f"{corner}: {tile}/{pin} is {direction} in flat, {v_direction} with the view")
        if tile not in view.tile_clk:
            raise ViewsError(f"{corner}: no clock arrival at {tile}/clk in the {kind} session")
        clk_late, clk_early = view.tile_clk[tile]
        arr = view.tile_arr.get(key)
        if arr is None or clk_late is None or clk_early is None:
            raise ViewsError(f"{corner}: no arrivals at {tile}/{pin} in the {kind} session")
        a_max_r, a_max_f, a_min_r, a_min_f, s_max_r, s_max_f, s_min_r, s_min_f = arr
        group = tile_group(pin)
        setup = Row(name, corner, tile, pin, group, "setup", v_setup, f_setup)
        hold = Row(name, corner, tile, pin, group, "hold", v_hold, f_hold)
        if direction == "input":
            lp = lib.get(pin)
            if lp is None:
                raise ViewsError(f"{corner}: pin {pin} is not in the tile's Liberty view")
            setup.req_name = hold.req_name = "setup/hold time at the pin"
            if lp.setup:
                setup.view_req = max(lp.setup)
                derived = [period + clk_early - u_setup - (a + s) for a, s in
                           ((a_max_r, s_max_r), (a_max_f, s_max_f)) if a is not None and s is not None]
                if derived and setup.view_slack is not None:
                    frame = max(frame, abs(max(derived) - setup.view_req))
            if lp.hold:
                hold.view_req = max(lp.hold)
                derived = [(a - s) - clk_late - u_hold for a, s in
                           ((a_min_r, s_min_r), (a_min_f, s_min_f)) if a is not None and s is not None]
                if derived and hold.view_slack is not None:
                    frame = max(frame, abs(max(derived) - hold.view_req))
            # A table's value depends on the pin's transition in the session: the requirement is
            # the session's, and must lie within the table's values (the frame check).
            if not lp.setup and lp.setup_table:
                derived = [period + clk_early - u_setup - (a + s) for a, s in
                           ((a_max_r, s_max_r), (a_max_f, s_max_f)) if a is not None and s is not None]
                if derived and setup.view_slack is not None:
                    setup.view_req = max(derived)
                    frame = max(frame, outside(setup.view_req, lp.setup_table))
            if not lp.hold and lp.hold_table:
                derived = [(a - s) - clk_late - u_hold for a, s in
                           ((a_min_r, s_min_r), (a_min_f, s_min_f)) if a is not None and s is not None]
                if derived and hold.view_slack is not None:
                    hold.view_req = max(derived)
                    frame = max(frame, outside(hold.view_req, lp.hold_table))
            if setup.view_req is not None and setup.kinder is not None:
                setup.flat_req = setup.view_req + setup.kinder
            if hold.view_req is not None and hold.kinder is not None:
                hold.flat_req = hold.view_req + hold.kinder
        else:
            setup.req_name = hold.req_name = "clock-to-output at the pin (late, early)"
            late = [a for a in (a_max_r, a_max_f) if a is not None]
            early = [a for a in (a_min_r, a_min_f) if a is not None]
            if late:
                setup.view_req = max(late) - clk_late
                if setup.kinder is not None:
                    setup.flat_req = setup.view_req + setup.kinder
            if early:
                hold.view_req = min(early) - clk_early
                if hold.kinder is not None:
                    hold.flat_req = hold.view_req - hold.kinder
        rows.extend([setup, hold])
    return rows, frame


@dataclass
class GroupLine:
    group: str
    check: str
    pins: int
    view_worst: float | None
    flat_worst: float | None
    largest: float | None
    largest_at: str
    smallest: float | None
    not_in_view: int
    no_path: int
    view_req: float | None = None
    flat_req: float | None = None


def summarise(rows: list[Row]) -> list[GroupLine]:
    keyed: dict[tuple[str, str], list[Row]] = {}
    for row in rows:
        keyed.setdefault((row.group, row.check), []).append(row)
    lines = []
    for (group, check), members in sorted(keyed.items()):
        both = [r for r in members if r.state == "both"]
        views = [r.view_slack for r in members if r.view_slack is not None]
        flats = [r.flat_slack for r in members if r.flat_slack is not None]
        largest = max(both, key=lambda r: r.kinder) if both else None
        smallest = min(both, key=lambda r: r.kinder) if both else None
        view_reqs = [r.view_req for r in members if r.view_req is not None]
        flat_reqs = [r.flat_req for r in members if r.flat_req is not None]
        # The worst requirement: the largest setup or hold time, the latest clock-to-output for
        # setup and the earliest for hold.
        outputs = members[0].req_name.startswith("clock-to-output")
        pick = min if (outputs and check == "hold") else max
        lines.append(GroupLine(
            group, check, len(members),
            min(views) if views else None, min(flats) if flats else None,
            largest.kinder if largest else None,
            (f"{largest.block}/{largest.pin}" if largest and largest.block else
             (largest.pin if largest else "")),
            smallest.kinder if smallest else None,
            sum(1 for r in members if r.state == "flat_only"),
            sum(1 for r in members if r.state == "none"),
            pick(view_reqs) if view_reqs else None, pick(flat_reqs) if flat_reqs else None))
    return lines


def defects(rows: list[Row], threshold: float) -> list[tuple[Row, str]]:
    """The rows that are defects, each with its description."""
    found = []
    for row in rows:
        where = f"{row.block}/{row.pin}" if row.block else row.pin
        if row.state == "both" and row.kinder > threshold:
            found.append((row, f"{row.view} {row.corner} {row.check} {where}: the view is kinder by "
                               f"{row.kinder:.1f} ps (view slack {row.view_slack:.1f}, flat "
                               f"{row.flat_slack:.1f})"))
        elif row.state == "flat_only":
            found.append((row, f"{row.view} {row.corner} {row.check} {where}: flat timing "
                               f"constrains it (slack {row.flat_slack:.1f} ps), the view does not"))
    return found


def verdict_lines(found: list[tuple[Row, str]], listed: int) -> list[str]:
    if not found:
        return ["No defect."]
    keyed: dict[tuple[str, str, str], list[Row]] = {}
    for row, _ in found:
        keyed.setdefault((row.view, row.corner, row.check), []).append(row)
    lines = [f"{len(found)} defect(s) (pin and check):"]
    for (view, corner, check), members in sorted(keyed.items()):
        kinder = [r.kinder for r in members if r.state == "both"]
        missing = sum(1 for r in members if r.state == "flat_only")
        lines.append(f"  {view} view {corner.upper()} {check}: {len(kinder)} pins kinder than flat"
                     + (f", by up to {max(kinder):.1f} ps" if kinder else "")
                     + (f"; {missing} constrained in flat only" if missing else ""))
    ranked = sorted(found, key=lambda item: -(item[0].kinder if item[0].kinder is not None else 1e9))
    lines.append(f"The {min(listed, len(found))} largest:")
    lines += [f"  {text}" for _, text in ranked[:listed]]
    return lines


def fmt(value: float | None, width: int = 8) -> str:
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def kinder_word(value: float | None) -> str:
    if value is None:
        return "-"
    if value > KINDER_EPSILON:
        return "view"
    if value < -KINDER_EPSILON:
        return "flat"
    return "equal"


def group_table(lines: list[GroupLine], with_req: bool) -> list[str]:
    head = f"  {'group':<28} {'check':<6} {'pins':>5} {'view':>8} {'flat':>8} {'diff':>8}  {'kinder':<6} largest at"
    if with_req:
        head = (f"  {'group':<16} {'check':<6} {'pins':>5} {'view req':>8} {'flat req':>8} "
                f"{'view sl':>8} {'flat sl':>8} {'diff':>8}  {'kinder':<6} largest at")
    out = [head]
    for g in lines:
        note = ""
        if g.not_in_view:
            note += f"  ({g.not_in_view} constrained in flat only)"
        if g.no_path and g.no_path == g.pins:
            note += "  (no path in either)"
        elif g.no_path:
            note += f"  ({g.no_path} with no path in either)"
        if with_req:
            out.append(f"  {g.group:<16} {g.check:<6} {g.pins:>5} {fmt(g.view_req)} {fmt(g.flat_req)} "
                       f"{fmt(g.view_worst)} {fmt(g.flat_worst)} {fmt(g.largest)}  "
                       f"{kinder_word(g.largest):<6} {g.largest_at}{note}")
        else:
            out.append(f"  {g.group:<28} {g.check:<6} {g.pins:>5} {fmt(g.view_worst)} "
                       f"{fmt(g.flat_worst)} {fmt(g.largest)}  {kinder_word(g.largest):<6} "
                       f"{g.largest_at}{note}")
    return out


def clock_lines_top(corner: str, flat: Session, lib: dict[str, LibPin]) -> list[str]:
    clk = lib.get("clk")
    if clk is None or not clk.max_tree or not clk.min_tree:
        raise ViewsError(f"{corner}: the top's view has no clock tree path on clk")
    for key in ("top", "all"):
        if key not in flat.clock or None in flat.clock[key]:
            raise ViewsError(f"{corner}: no flat clock latency '{key}'")
    top_late, top_early = flat.clock["top"]
    all_late, all_early = flat.clock["all"]
    return [
        f"  clk insertion, latest:   view {clk.max_tree[0]:.1f} ps (max clock tree path, rise); flat "
        f"{top_late:.1f} ps over the top's registers and macro clock pins, {all_late:.1f} ps over "
        "every flip-flop of both levels",
        f"  clk insertion, earliest: view {clk.min_tree[0]:.1f} ps (min clock tree path, rise); flat "
        f"{top_early:.1f} ps over the top's registers and macro clock pins, {all_early:.1f} ps over "
        "every flip-flop",
    ]


def clock_lines_tile(corner: str, flat: Session, view: Session, lib: dict[str, LibPin]) -> list[str]:
    clk = lib.get("clk")
    if clk is None or not clk.max_tree or not clk.min_tree:
        raise ViewsError(f"{corner}: the tile's view has no clock tree path on clk")
    out = [f"  clk insertion behind the tile's clock pin: view {clk.min_tree[0]:.1f} .. "
           f"{clk.max_tree[0]:.1f} ps (min and max clock tree path, rise); flat, earliest register's "
           "early and latest register's late latency less the clock pin's arrival with the view:"]
    parts = []
    for tile in sorted(view.tile_clk, key=lambda t: int(re.sub(r"\D", "", t) or 0)):
        if tile not in flat.clock:
            raise ViewsError(f"{corner}: no flat register latency of {tile}")
        f_late, f_early = flat.clock[tile]
        v_late, v_early = view.tile_clk[tile]
        parts.append(f"{tile} {f_early - v_early:.1f} .. {f_late - v_late:.1f}")
    out.append("    " + "; ".join(parts))
    return out


def per_tile_table(rows: list[Row]) -> list[str]:
    tiles = sorted({r.block for r in rows}, key=lambda t: int(re.sub(r"\D", "", t) or 0))
    groups = sorted({(r.group, r.check) for r in rows if r.group.endswith(" in")})
    out = [f"  {'input group':<16} {'check':<6} {'view':>7} " + " ".join(f"{t:>8}" for t in tiles)]
    for group, check in groups:
        members = [r for r in rows if r.group == group and r.check == check]
        view = [r.view_req for r in members if r.view_req is not None]
        cells = []
        for tile in tiles:
            values = [r.flat_req for r in members if r.block == tile and r.flat_req is not None]
            cells.append(fmt(max(values)) if values else f"{'-':>8}")
        out.append(f"  {group:<16} {check:<6} {fmt(max(view) if view else None, 7)} " + " ".join(cells))
    return out


def write_pins(path: Path, rows: list[Row]) -> None:
    with path.open("w") as f:
        f.write(f"# Views against flat timing, pin by pin, ps. Generated by {GENERATOR}.\n")
        f.write("# view\tcorner\tblock\tpin\tgroup\tcheck\tview_slack\tflat_slack\tkinder\t"
                "view_req\tflat_req\n")
        for r in rows:
            values = [r.view_slack, r.flat_slack, r.kinder, r.view_req, r.flat_req]
            f.write("\t".join([r.view, r.corner, r.block or "-", r.pin, r.group, r.check] +
                              ["none" if v is None else f"{v:.2f}" for v in values]) + "\n")


def compare(args) -> int:
    threshold = args.threshold
    pair_threshold = threshold if args.tile_pair_threshold is None else args.tile_pair_threshold
    # The plain tile view's pins kinder than flat timing by more than the threshold: reported,
    # not judged (the flow's view, kept as the top was built and signed off with it); the tile
    # pair's pins kinder at all.
    plain_defects: list[tuple[Row, str]] = []
    kinder_pins: list[Row] = []
    report: list[str] = []
    excerpt: list[str] = []
    all_defects: list[str] = []
    largest: list[str] = []
    try:
        sdc_text = args.sdc.read_text()
        clock = sdc_clock(sdc_text)
        out = args.out
        out.mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            sessions = {kind: read_session(args.sessions / f"{kind}_{corner}.tsv") for kind in SESSIONS}
            view_corner = args.view_corner.get(corner, corner)
            top_lib = parse_liberty(Path(args.top_lib.format(corner=view_corner)).read_text())[1]
            tile_lib = parse_liberty(Path(args.tile_lib.format(corner=view_corner)).read_text())[1]
            pair_lib = parse_liberty(Path(args.tile_pair_lib.format(corner=view_corner)).read_text())[1]

            read_line = check_pair_read(corner, "top_view", sessions["top_view"])
            pair_read_line = check_pair_read(corner, "tile_pair", sessions["tile_pair"])
            top_rows = compare_top(corner, sessions["flat"], sessions["top_view"])
            tile_rows, frame = compare_tile(corner, sessions["flat"], sessions["tile_view"],
                                            tile_lib, clock)
            if frame > args.frame_tolerance:
                raise ViewsError(f"{corner}: the tile view session's setup and hold times differ from "
                                 f"the Liberty's by up to {frame:.2f} ps: the comparison's frame is wrong")
            pair_rows, frame = compare_tile(corner, sessions["flat"], sessions["tile_pair"],
                                            pair_lib, clock, PAIR_VIEW, "tile_pair")
            if frame > args.frame_tolerance:
                raise ViewsError(f"{corner}: the tile_pair session's setup and hold times differ from "
                                 f"the late view's by up to {frame:.2f} ps: the comparison's frame is wrong")
            write_pins(out / f"pins_{corner}.tsv", top_rows + tile_rows + pair_rows)
            top_lines = summarise(top_rows)
            tile_lines = summarise(tile_rows)
            pair_lines = summarise(pair_rows)
            all_defects += defects(top_rows, threshold) + defects(pair_rows, pair_threshold)
            plain_defects += defects(tile_rows, threshold)
            kinder_pins += [r for r in pair_rows if r.state == "both" and r.kinder > KINDER_EPSILON]

            block = [f"surat_msm view at {corner.upper()}: worst slack of each port group, wrapper "
                     "of the view against flat (ps); diff = the largest of view minus flat over the "
                     "group's ports (positive: the view is kinder)"]
            block += [read_line]
            block += group_table(top_lines, with_req=False)
            block += clock_lines_top(corner, sessions["flat"], top_lib)
            block += ["", f"msm_tile view at {corner.upper()} (the plain view, which the top's flow "
                      "and sign-off read), all eight tiles: inputs' requirement "
                      "= the setup or hold time at the pin against the tile's clock pin (the view's "
                      "from its Liberty, flat's in the same frame), outputs' = clock-to-output at "
                      "the pin (setup: latest, hold: earliest); worst slack over the group's pins; "
                      "diff = the largest of view minus flat slack over the pins (positive: the "
                      "view is kinder) (ps)"]
            block += group_table(tile_lines, with_req=True)
            block += clock_lines_tile(corner, sessions["flat"], sessions["tile_view"], tile_lib)
            block += ["", f"msm_tile view at {corner.upper()}: flat requirement at each tile's "
                      "inputs, the largest over the group's pins (ps), against the view's"]
            block += per_tile_table(tile_rows)
            block += ["", f"{PAIR_VIEW} views at {corner.upper()}, all eight tiles, as above with "
                      "the tile's early and late views: inputs' requirement = the pair's setup or "
                      "hold time (the same in both views); outputs' = clock-to-output at the pin "
                      "(setup: the late view's, hold: the early view's) (ps)"]
            block += [pair_read_line]
            block += group_table(pair_lines, with_req=True)
            block += clock_lines_tile(corner, sessions["flat"], sessions["tile_pair"], pair_lib)
            block += ["", f"{PAIR_VIEW} views at {corner.upper()}: flat requirement at each "
                      "tile's inputs, the largest over the group's pins (ps), against the pair's"]
            block += per_tile_table(pair_rows)
            report += block + [""]
            for name, rows in (("surat_msm", top_rows), ("msm_tile", tile_rows),
                               (PAIR_VIEW, pair_rows)):
                both = [r for r in rows if r.state == "both"]
                for check in ("setup", "hold"):
                    members = [r for r in both if r.check == check]
                    if not members:
                        continue
                    top = max(members, key=lambda r: r.kinder)
                    low = min(members, key=lambda r: r.kinder)
                    where = lambda r: f"{r.block}/{r.pin}" if r.block else r.pin
                    largest.append(f"{name} view {corner.upper()} {check}: largest difference "
                                   f"{top.kinder:+.1f} ps at {where(top)} "
                                   f"({'view kinder' if top.kinder > KINDER_EPSILON else 'nowhere kinder'}), smallest "
                                   f"{low.kinder:+.1f} ps at {where(low)}")
            excerpt += block + [""]
    except (OSError, ViewsError) as error:
        print(f"flat_views: {error}", file=sys.stderr)
        return 1

    commit = subprocess.run(["git", "-C", str(args.root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    sources = []
    for corner in args.corners:
        for kind in SESSIONS:
            header = read_session(args.sessions / f"{kind}_{corner}.tsv").header
            took = re.search(r";\s*(\d+ s)\.", " ".join(header))
            sources.append(f"{kind}_{corner} {took.group(1) if took else '(time not recorded)'}")
    inputs = []
    if args.inputs and args.inputs.is_file():
        for line in args.inputs.read_text().splitlines():
            if line and not line.startswith("#"):
                parts = line.split("\t")
                if len(parts) >= 3 and not parts[0].endswith(("_gds", "_flow_lef", "_flow_lib")):
                    inputs.append(f"  {parts[0]}: {relative(parts[1], args.root)} ({parts[2]})")
    head = [
        "Surat-MSM: the levels' Liberty views against flat timing of the routed design",
        f"Generated by {GENERATOR} (make flat-views) at commit {commit}, "
        f"{time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}, from the sessions of "
        f"flow/lib/flat_views.tcl ({', '.join(sources)}) under one SDC, the top's hand-off SDC "
        "of mode func without reference pins. Views, netlists and parasitics: the hand-off's "
        "(make handoff), from the final databases:",
        *inputs,
        f"Defect: a pair of views (the top's, the tile's early and late) kinder than flat timing "
        f"by more than {threshold:g} ps at a pin"
        + (f" ({pair_threshold:g} ps for the tile's pair)" if pair_threshold != threshold else "")
        + ", or a pin that flat timing constrains and the view does not. The tile's plain view "
        "(the flow's, which the top was built and signed off with) is reported, not judged.",
        "",
    ]
    summary = ["Largest differences (view minus flat slack):", *[f"  {l}" for l in largest], ""]
    plain_kinder = [r for r, _ in plain_defects if r.state == "both"]
    summary += [
        f"The tile's plain view, not judged: {len(plain_defects)} pin(s) and check(s) kinder than "
        f"flat timing by more than {threshold:g} ps"
        + (f", by up to {max(r.kinder for r in plain_kinder):.1f} ps" if plain_kinder else "") + ".",
        f"The tile's early and late views: {len(kinder_pins)} pin(s) and check(s) kinder than flat "
        f"timing at all (by more than {KINDER_EPSILON:g} ps)"
        + (f", by up to {max(r.kinder for r in kinder_pins):.1f} ps" if kinder_pins else "") + ".",
        ""]
    verdict = verdict_lines(all_defects, args.list_defects)
    (args.out / "views.txt").write_text("\n".join(head + summary + report + verdict) + "\n")
    if args.excerpt:
        args.excerpt.parent.mkdir(parents=True, exist_ok=True)
        short = verdict_lines(all_defects, 10) + [
            f"Pin by pin: {relative(str((args.out / 'pins_CORNER.tsv').resolve()), args.root)}; "
            f"report: {relative(str((args.out / 'views.txt').resolve()), args.root)}."]
        args.excerpt.write_text("\n".join(head + summary + excerpt + short) + "\n")
    print("\n".join(summary + verdict))
    return 1 if all_defects else 0


def relative(path: str, root: Path) -> str:
    """A path inside the repository as a relative one (its build folder may be a link)."""
    for base in (root.resolve(), (root / "build").resolve()):
        prefix = str(base) + "/"
        if path.startswith(prefix):
            rest = path[len(prefix):]
            return rest if base == root.resolve() else f"build/{rest}"
    text = str(root) + "/"
    return path[len(text):] if path.startswith(text) else path


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("sdc")
    p.add_argument("--handoff-sdc", type=Path, required=True)
    p.add_argument("--out", type=Path, required=True)
    p = sub.add_parser("wrapper")
    p.add_argument("--lib", type=Path, required=True)
    p.add_argument("--module", required=True)
    p.add_argument("--out", type=Path, required=True)
    p = sub.add_parser("compare")
    p.add_argument("--sessions", type=Path, required=True)
    p.add_argument("--corners", default="ss ff")
    p.add_argument("--top-lib", required=True, help="path with {corner}")
    p.add_argument("--tile-lib", required=True, help="path with {corner}")
    p.add_argument("--tile-pair-lib", required=True,
                   help="the tile's late view, path with {corner}")
    p.add_argument("--view-corner", default="",
                   help="the views' corner names: 'ss=slow ff=fast'")
    p.add_argument("--sdc", type=Path, required=True, help="the comparison SDC")
    p.add_argument("--out", type=Path, required=True)
    p.add_argument("--excerpt", type=Path)
    p.add_argument("--inputs", type=Path, help="the flat inputs' list (inputs.tsv)")
    p.add_argument("--threshold", type=float, default=5.0)
    p.add_argument("--tile-pair-threshold", type=float, default=None,
                   help="the tile's early and late views' threshold (ps; default: --threshold)")
    p.add_argument("--frame-tolerance", type=float, default=0.5)
    p.add_argument("--list-defects", type=int, default=40)
    p.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    args = parser.parse_args(argv)
    try:
        if args.command == "sdc":
            text = comparison_sdc(args.handoff_sdc.read_text(), str(args.handoff_sdc))
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text(text)
            return 0
        if args.command == "wrapper":
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text(wrapper(args.lib.read_text(), args.module))
            return 0
    except (OSError, ViewsError) as error:
        print(f"flat_views: {error}", file=sys.stderr)
        return 1
    args.corners = args.corners.split()
    try:
        args.view_corner = dict(pair.split("=", 1) for pair in args.view_corner.split())
    except ValueError:
        print(f"flat_views: --view-corner '{args.view_corner}': expected CORNER=NAME pairs",
              file=sys.stderr)
        return 1
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
