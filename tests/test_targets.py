#!/usr/bin/env python3
"""Tests of CI's target checks at placement (flow/lib/checks/targets.py;
Physical checks of the routed layouts, section "Targets at placement (CI)")
and of CI's check of the verdict of the tile's early sign-off run
(flow/lib/checks/early_verdict.py): every item passes on a small clean input
and each is seen to fail on one planted fault.

Inputs in tests/cases/targets/: a small placed tile (tile.def,
tile.block, scan_chains.txt) on the tile's 87.75 um die, the top's ports and
macro instances (top.v), and one planted fault per file. The flow settings
are the checkout's own; a planted settings fault is a Tcl file sourced after
one of them, a config.mk or limits excerpt read instead, or a pdn file read
instead. Needs tclsh and the kit's register file and queue RAM LEFs
($FLOW_HOME/platforms/asap7/lef).

    python3 -m pytest -q tests/test_targets.py
"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "lib" / "checks"))

import early_verdict  # noqa: E402
import targets  # noqa: E402

CASES = ROOT / "tests" / "cases" / "targets"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SCRIPT = ROOT / "flow" / "lib" / "checks" / "targets.py"


def argv(tmp_path, def_file="tile.def", block="tile.block", chains="scan_chains.txt",
         files=(), tcl_after=()):
    args = ["--root", str(ROOT), "--def", str(CASES / def_file), "--block", str(CASES / block),
            "--scan-chains", str(CASES / chains), "--top-netlist", str(CASES / "top.v"),
            "--kit", str(KIT), "--work", str(tmp_path)]
    for key, name in files:
        args += ["--file", f"{key}={CASES / name}"]
    for key, name in tcl_after:
        args += ["--tcl-after", f"{key}={CASES / name}"]
    return args


def judge(tmp_path, **kwargs):
    """{item name: item} of one run of the checks."""
    checks = targets.Targets(targets.parse(argv(tmp_path, **kwargs)))
    return {item.name: item for item in checks.run()}


def failed(items):
    return sorted(name for name, item in items.items() if not item.passed)


ALL_ITEMS = [
    "tile.utilisation.setting", "tile.utilisation.placed", "tile.pins.edge", "tile.pins.window",
    "tile.pins.groups", "tile.macros", "tile.scan.settings", "tile.scan.placed",
    "tile.scan.length", "tile.layers.config", "tile.layers.block", "tile.layers.placed",
    "tile.layers.pdn", "top.keepout.plan", "top.keepout.layers", "top.keepout.mesh",
    "top.pins.edges", "top.macros.orient", "top.macros.facing", "top.tiles.orient",
    "top.scan.settings", "top.layers.config", "top.layers.pins", "top.layers.pdn"]


def test_clean_inputs_pass(tmp_path):
    items = judge(tmp_path)
    assert sorted(items) == sorted(ALL_ITEMS)
    assert failed(items) == [], [f"{n}: {items[n].figure}" for n in failed(items)]
    assert items["tile.utilisation.placed"].figure.startswith("45.00%")
    assert "13 signal pins: 13 north" in items["tile.pins.edge"].figure


# One planted fault per case: (what is planted, the items that must fail).
# Where a fault also breaks a neighbouring item by nature, that item is
# listed too, so that nothing else fails unseen.
PLANTED = [
    ({"tcl_after": [("tile_setup", "tile_setup_util70.tcl")]}, ["tile.utilisation.setting"]),
    ({"def_file": "tile_util_high.def"}, ["tile.utilisation.placed"]),
    ({"def_file": "tile_pin_west.def"}, ["tile.pins.edge", "tile.pins.groups",
                                         "top.tiles.orient"]),
    ({"def_file": "tile_pin_window.def"}, ["tile.pins.groups", "tile.pins.window"]),
    ({"def_file": "tile_pin_group.def"}, ["tile.pins.groups"]),
    ({"def_file": "tile_macro.def"}, ["tile.macros"]),
    ({"tcl_after": [("tile_setup", "tile_setup_3chains.tcl")]},
     ["tile.scan.placed", "tile.scan.settings"]),
    ({"chains": "scan_chains_missing.txt"}, ["tile.scan.placed"]),
    ({"chains": "scan_chains_unbalanced.txt"}, ["tile.scan.length"]),
    ({"files": [("tile_config", "tile_config_m7.mk")]}, ["tile.layers.config"]),
    ({"block": "tile_block_m7.block"}, ["tile.layers.block"]),
    ({"def_file": "tile_pin_m7.def"}, ["tile.layers.placed"]),
    ({"tcl_after": [("tile_pdn", "tile_pdn_m7.tcl")]}, ["tile.layers.pdn"]),
    ({"tcl_after": [("topplan", "topplan_keepout_size.tcl")]}, ["top.keepout.plan"]),
    ({"tcl_after": [("top_floorplan", "top_floorplan_keepout_m6.tcl")]}, ["top.keepout.layers"]),
    ({"tcl_after": [("top_pdn_file", "top_pdn_no_m9.tcl")]}, ["top.keepout.mesh"]),
    ({"tcl_after": [("top_setup", "top_setup_edges_swapped.tcl")]}, ["top.pins.edges"]),
    ({"tcl_after": [("top_floorplan", "top_floorplan_queue_r90.tcl")]},
     ["top.macros.facing", "top.macros.orient"]),
    ({"tcl_after": [("top_floorplan", "top_floorplan_queue_r0.tcl")]}, ["top.macros.facing"]),
    ({"tcl_after": [("top_floorplan", "top_floorplan_tiles_r0.tcl")]}, ["top.tiles.orient"]),
    ({"tcl_after": [("top_setup", "top_setup_chains.tcl")]}, ["top.scan.settings"]),
    ({"files": [("top_config", "top_config_m8.mk")]}, ["top.layers.config", "top.layers.pdn"]),
    ({"tcl_after": [("top_setup", "top_setup_north_m8.tcl")]}, ["top.layers.pins"]),
    ({"files": [("top_limits", "top_limits_supply_m8.toml")]}, ["top.layers.pdn"]),
]


@pytest.mark.parametrize("planted, expected", PLANTED,
                         ids=[str(next(iter(p.values()))) for p, _ in PLANTED])
def test_planted_fault_fails(tmp_path, planted, expected):
    items = judge(tmp_path, **planted)
    assert failed(items) == sorted(expected), [f"{n}: {items[n].figure}" for n in failed(items)]
    for name in expected:
        assert "could not run" not in items[name].figure, items[name].figure


def test_every_item_is_seen_to_fail():
    seen = {name for _, expected in PLANTED for name in expected}
    assert seen == set(ALL_ITEMS)


def test_pin_figures_name_the_fault(tmp_path):
    items = judge(tmp_path, def_file="tile_pin_west.def")
    assert "off the north edge: op_valid" in items["tile.pins.edge"].figure
    items = judge(tmp_path, def_file="tile_pin_window.def")
    assert "1 pins in the window" in items["tile.pins.window"].figure
    items = judge(tmp_path, tcl_after=[("top_setup", "top_setup_edges_swapped.tcl")])
    figure = items["top.pins.edges"].figure
    assert "grid_ld_valid on the east edge, its interface's is north" in figure


# Inputs that can't be read fail the items that need them ("could not run").

def test_missing_def_fails_the_tile_items(tmp_path):
    items = judge(tmp_path, def_file="no_such.def")
    for name in ALL_ITEMS:
        if name.startswith("tile.") and name not in ("tile.utilisation.setting",
                                                     "tile.scan.settings",
                                                     "tile.layers.config",
                                                     "tile.layers.block",
                                                     "tile.layers.pdn"):
            assert not items[name].passed and "could not run" in items[name].figure, name
    # The settings run for the tile's size, which the DEF gives.
    assert "could not run" in items["top.keepout.plan"].figure


def test_incomplete_def_fails(tmp_path):
    text = (CASES / "tile.def").read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("END PINS")])
    args = argv(tmp_path)
    args[args.index("--def") + 1] = str(cut)
    items = {i.name: i for i in targets.Targets(targets.parse(args)).run()}
    assert "could not run" in items["tile.utilisation.placed"].figure
    assert "could not run" in items["tile.pins.edge"].figure


def test_unparsed_config_fails(tmp_path):
    items = judge(tmp_path, files=[("tile_config", "tile_config_unparsed.mk")])
    assert failed(items) == ["tile.layers.config"]
    assert "could not run" in items["tile.layers.config"].figure


def test_unparsed_block_fails(tmp_path):
    items = judge(tmp_path, block="tile_block_unparsed.block")
    for name in ("tile.utilisation.placed", "tile.macros", "tile.layers.block"):
        assert "could not run" in items[name].figure, name


def test_command_line_exit_status_and_report(tmp_path):
    out = tmp_path / "out"
    good = subprocess.run([sys.executable, str(SCRIPT)] + argv(tmp_path) + ["--out", str(out)],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stdout + good.stderr
    assert "targets: 24 of 24 items pass" in good.stdout
    report = (out / "summary.txt").read_text()
    assert report.startswith("Generated by flow/lib/checks/targets.py")
    bad = subprocess.run([sys.executable, str(SCRIPT)]
                         + argv(tmp_path, files=[("tile_config", "tile_config_m7.mk")]),
                         capture_output=True, text=True)
    assert bad.returncode == 1
    assert "FAIL  tile.layers.config" in bad.stdout


# The early run's verdict.

@pytest.mark.parametrize("log, passes", [("early_partial.txt", True), ("early_fail.txt", False),
                                         ("early_open.txt", False),
                                         ("early_no_verdict.txt", False)])
def test_early_verdict(log, passes):
    assert early_verdict.main([str(CASES / log)]) == (0 if passes else 1)


def test_early_verdict_missing_log_fails(tmp_path):
    assert early_verdict.main([str(tmp_path / "none.txt")]) == 1
    empty = tmp_path / "empty.txt"
    empty.write_text("")
    assert early_verdict.main([str(empty)]) == 1
