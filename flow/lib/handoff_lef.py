#!/usr/bin/env python3
"""Write a level's hand-off LEF abstract from OpenROAD's (doc/handoff.rst), and read LEF back.

OpenROAD's write_abstract_lef -bloat_occupied_layers (flow/lib/handoff_physical.tcl) obstructs
every layer that holds a shape over the whole block. At the top (surat_msm) that covers M8 and M9
too, where the only shapes are the supply mesh, which the chip joins there; and it says nothing
of the keep-out, whose M1 to M7 the block leaves empty for the level above's own use. This script
makes the abstract say what the integrator needs:

* no obstruction on the free layers (--free-layers, the layers of the supply pins: M8 and M9 at
  the top); the supply stripes there are the pins VDD and VSS;
* the keep-out (the block's routing obstructions, read from the database by
  flow/lib/handoff_physical.tcl) as an obstruction of its own on each of its layers (M1 to M7),
  beside the whole-layer obstruction that covers it too;
* a header naming the generator and what was changed.

It stops with an error when the database's facts contradict that (an obstruction or a signal wire
on a free layer, a block master with shapes there, a keep-out layer that the abstract does not
obstruct).
"""

from __future__ import annotations

import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

GENERATOR = "flow/lib/handoff_lef.py"


class LefError(Exception):
    pass


Rect = tuple[float, float, float, float]


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = ""
    rects: dict[str, list[Rect]] = field(default_factory=dict)


@dataclass
class Macro:
    name: str
    size: tuple[float, float] | None = None
    pins: dict[str, Pin] = field(default_factory=dict)
    obs: dict[str, list[Rect]] = field(default_factory=dict)


def strip_comment(line: str) -> str:
    return line.split("#", 1)[0]


def read_lef(text: str) -> dict[str, Macro]:
    """The macros of a LEF file: size, pins (direction, use, rectangles by layer), obstructions.

    Every statement inside a MACRO must be one that this reader knows; anything else is an
    error, so that a LEF the checks cannot read does not pass."""
    macros: dict[str, Macro] = {}
    macro: Macro | None = None
    pin: Pin | None = None
    in_port = in_obs = False
    layer = ""
    for number, raw in enumerate(text.split("\n"), 1):
        line = strip_comment(raw).strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        try:
            if macro is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if in_port:
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        pin.rects.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
                    elif key == "END":
                        in_port = False
                    else:
                        raise LefError(f"unknown statement in a PORT: {line}")
                elif key == "PORT":
                    in_port = True
                    layer = ""
                elif key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                    pass
                elif key == "END" and len(words) > 1 and words[1] == pin.name:
                    macro.pins[pin.name] = pin
                    pin = None
                else:
                    raise LefError(f"unknown statement in PIN {pin.name}: {line}")
                continue
            if in_obs:
                if key == "LAYER":
                    layer = words[1]
                    macro.obs.setdefault(layer, [])
                elif key == "RECT":
                    macro.obs.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
                elif key == "END":
                    in_obs = False
                else:
                    raise LefError(f"unknown statement in OBS: {line}")
                continue
            if key == "PIN":
                pin = Pin(words[1])
            elif key == "OBS":
                in_obs = True
            elif key == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macros[macro.name] = macro
                macro = None
            else:
                raise LefError(f"unknown statement in MACRO {macro.name}: {line}")
        except (IndexError, ValueError) as error:
            raise LefError(f"line {number}: cannot read '{line}' ({error})") from error
    if macro is not None or pin is not None:
        raise LefError("the file ends inside a MACRO or PIN")
    return macros


def covers(rects: list[Rect], box: Rect) -> bool:
    """Whether one of the rectangles contains the box (within 1 nm)."""
    x0, y0, x1, y1 = box
    return any(r[0] <= x0 + 1e-3 and r[1] <= y0 + 1e-3 and r[2] >= x1 - 1e-3 and r[3] >= y1 - 1e-3
               for r in rects)


def overlaps(a: Rect, b: Rect) -> bool:
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def keepout_of(facts: dict) -> tuple[Rect | None, list[str]]:
    """The keep-out box and its layers: the block's routing obstructions, which must all be one
    box and match its placement blockage."""
    boxes = {tuple(o["box"]) for o in facts["obstructions"]}
    layers = sorted({o["layer"] for o in facts["obstructions"]}, key=lambda n: (len(n), n))
    if not boxes:
        return None, []
    if len(boxes) != 1:
        raise LefError(f"the block's routing obstructions are {len(boxes)} boxes, not one keep-out")
    box = boxes.pop()
    if [list(box)] != [list(b) for b in facts["blockages"]]:
        raise LefError(f"the routing obstructions {box} differ from the placement blockages "
                       f"{facts['blockages']}")
    return box, layers


def rewrite(text: str, facts: dict, free_layers: list[str], source: str) -> str:
    keepout, keepout_layers = keepout_of(facts)
    for layer in free_layers:
        if layer in keepout_layers:
            raise LefError(f"the block obstructs the free layer {layer}")
        if layer in facts["signal_wire_layers"]:
            raise LefError(f"signal wires use the free layer {layer}")
        for master, layers in facts["block_masters"].items():
            if layer in layers:
                raise LefError(f"the block master {master} has shapes on the free layer {layer}")
        if layer not in facts["supply_pin_layers"]:
            raise LefError(f"the supply nets have no pins on the free layer {layer}")

    lines = text.split("\n")
    out: list[str] = []
    in_obs = False
    obs_lines: list[str] = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            obs_lines = []
            continue
        if in_obs:
            if stripped == "END":
                out.extend(rebuild_obs(obs_lines, free_layers, keepout, keepout_layers))
                in_obs = False
            else:
                obs_lines.append(line)
            continue
        out.append(line)
    if in_obs:
        raise LefError("the abstract ends inside OBS")

    head = [
        f"# {facts['design']}: LEF abstract for the level above.",
        f"# Generated by {GENERATOR} from OpenROAD's write_abstract_lef -bloat_occupied_layers",
        f"# ({source}), written by flow/lib/handoff_physical.tcl from the final database.",
        "# Do not edit; make handoff writes it again.",
    ]
    if free_layers:
        head.append(f"# Changed: no obstruction on {' and '.join(free_layers)}, which hold only the "
                    "supply mesh (pins VDD, VSS);")
    if keepout:
        head.append(f"# the keep-out {fmt_rect(keepout)} obstructed on "
                    f"{keepout_layers[0]} to {keepout_layers[-1]} on its own.")
    return "\n".join(head + out)


def fmt_rect(rect: Rect) -> str:
    return " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in rect)


def rebuild_obs(obs_lines: list[str], free_layers: list[str], keepout: Rect | None,
                keepout_layers: list[str]) -> list[str]:
    blocks: list[tuple[str, list[str]]] = []
    for line in obs_lines:
        words = strip_comment(line).strip().rstrip(";").split()
        if not words:
            continue
        if words[0] == "LAYER":
            blocks.append((words[1], [line]))
        elif words[0] == "RECT" and blocks:
            blocks[-1][1].append(line)
        else:
            raise LefError(f"unknown statement in OBS: {line.strip()}")
    seen = {layer for layer, _ in blocks}
    for layer in keepout_layers:
        if layer not in seen:
            raise LefError(f"the abstract does not obstruct the keep-out layer {layer}")
    out = ["  OBS"]
    for layer, body in blocks:
        if layer in free_layers:
            continue
        out.extend(body)
        if keepout and layer in keepout_layers:
            out.append("     # keep-out (plan: no cells and no wires on M1 to M7 inside it)")
            out.append(f"     RECT  {fmt_rect(keepout)} ;")
    out.append("  END")
    return out


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", type=Path, required=True, help="write_abstract_lef's output")
    parser.add_argument("--facts", type=Path, required=True,
                        help="the level's facts from flow/lib/handoff_physical.tcl")
    parser.add_argument("--free-layers", default="", help="layers to leave unobstructed")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    try:
        facts = json.loads(args.facts.read_text())
        text = args.lef.read_text()
        read_lef(text)
        result = rewrite(text, facts, args.free_layers.split(), args.lef.name)
        read_lef(result)
    except (OSError, json.JSONDecodeError, KeyError, LefError) as error:
        print(f"handoff_lef: {args.lef}: {error}", file=sys.stderr)
        return 1
    tmp = args.out.with_suffix(args.out.suffix + ".tmp")
    tmp.write_text(result)
    tmp.replace(args.out)
    print(f"handoff_lef: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
