#!/usr/bin/env python3
"""Hand-off GDS of a level (doc/handoff.rst): the final stream, with its hardened blocks in.

Run with a Python that has KLayout's module (klayout.db), as flow/lib/handoff.mk does
($PYTHON_EXE). The level's final GDS (ORFS's 6_final.gds) is checked for each block given with
--block NAME=GDS (the top's msm_tile): the block's cell must be in the stream with the content of
the block's own final GDS (its own shapes by layer, and its child cells with their instance
counts). When the cell is there with that content, the final stream is copied as it is; when it is
missing or empty, the block's GDS is merged in with KLayout and the merged stream is written.
When the cell is there with other content, the script stops: the level was streamed from another
version of the block.

Cells that the stream instantiates with no shape and no child (the kit's register files and queue
RAM, which have no layout: ORFS's GDS_ALLOW_EMPTY) are listed in the facts (--facts, JSON).
"""

from __future__ import annotations

import argparse
import json
import shutil
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:  # the check cannot run without KLayout's module
    kdb = None

GENERATOR = "flow/lib/handoff_gds.py"


class GdsError(Exception):
    pass


def signature(layout, cell) -> dict:
    """A cell's own shapes by layer and its children's instance counts."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = Counter()
    for inst in cell.each_inst():
        children[layout.cell(inst.cell_index).name] += inst.size()
    return {"shapes": shapes, "children": dict(children)}


def is_empty(layout, cell) -> bool:
    return cell.is_empty() or (all(cell.shapes(i).size() == 0 for i in layout.layer_indexes())
                               and cell.child_cells() == 0)


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", type=Path, required=True, help="the level's final GDS")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS: a hardened block and its own final GDS")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--facts", type=Path, required=True)
    args = parser.parse_args(argv)
    if kdb is None:
        print("handoff_gds: no klayout.db module in this Python (use $PYTHON_EXE)", file=sys.stderr)
        return 1
    facts = {"generator": GENERATOR, "level": args.level, "source": str(args.gds), "blocks": {}}
    try:
        layout = kdb.Layout()
        layout.read(str(args.gds))
        tops = [c.name for c in layout.top_cells()]
        if tops != [args.level]:
            raise GdsError(f"{args.gds}: top cells {tops}, expected [{args.level}]")
        merged = False
        for spec in args.block:
            name, _, path = spec.partition("=")
            if not path:
                raise GdsError(f"--block {spec}: expected NAME=GDS")
            own = kdb.Layout()
            own.read(path)
            own_cell = own.cell(name)
            if own_cell is None or is_empty(own, own_cell):
                raise GdsError(f"{path}: no cell {name} with content")
            expected = signature(own, own_cell)
            cell = layout.cell(name)
            state = "present"
            if cell is None or is_empty(layout, cell):
                options = kdb.LoadLayoutOptions()
                options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
                layout.read(path, options)
                cell = layout.cell(name)
                merged = True
                state = "merged"
            found = signature(layout, cell)
            if found != expected:
                raise GdsError(f"cell {name} in {args.gds} differs from {path} "
                               f"(shapes {found['shapes']} against {expected['shapes']})")
            instances = sum(inst.size() for inst in layout.top_cell().each_inst()
                            if inst.cell_index == cell.cell_index())
            if instances == 0:
                raise GdsError(f"the top cell has no instance of {name}")
            facts["blocks"][name] = {"gds": path, "state": state, "instances": instances,
                                     "own_shapes": sum(expected["shapes"].values()),
                                     "child_cells": len(expected["children"])}
        used = {layout.cell(inst.cell_index).name for inst in layout.top_cell().each_inst()}
        facts["empty_cells"] = sorted(name for name in used if is_empty(layout, layout.cell(name)))
        facts["cells"] = layout.cells()
        facts["merged"] = merged
        args.out.parent.mkdir(parents=True, exist_ok=True)
        tmp = args.out.with_suffix(".tmp.gds")
        if merged:
            layout.write(str(tmp))
        else:
            shutil.copyfile(args.gds, tmp)
        tmp.replace(args.out)
    except (OSError, RuntimeError, GdsError) as error:
        print(f"handoff_gds: {error}", file=sys.stderr)
        return 1
    args.facts.write_text(json.dumps(facts, indent=1) + "\n")
    blocks = ", ".join(f"{name} {entry['state']}" for name, entry in facts["blocks"].items())
    print(f"handoff_gds: {args.out} ({'merged' if merged else 'copied'}; "
          f"blocks {blocks or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
