#!/usr/bin/env python3
"""Tests of the project's physical checks of the routed layouts
(flow/lib/checks/, doc/checks.rst): each check passes on a small clean layout
and is seen to fail on a layout with one fault.

The layouts are written by the tests at run time into pytest's temporary
folder: a top DEF (150 x 100 um die, so that the plan's keep-out, from
flow/lib/topplan.tcl, is 80..100 x 30..50 um; eight 20 x 20 um tiles in two
rows of four with 12 um channels; a register file beside the keep-out; a few
standard cells; an M8 and an M9 strap across the keep-out), its GDS made from
the DEF by KLayout's LEF/DEF reader with the kit's technology (as the flow's
DEF-to-GDS step does), and a tile DEF (rows on a 10.8 x 10.8 um core). The
block macros come from tests/cases/checks/blocks.lef, the standard cells from
the kit's LEFs. Faults planted: an M3 wire, a cell, an M3 shape, an M2 label
(both GDS only) and a shape on a layer that the kit does not name inside the
keep-out, a missing
and a broken M9 strap, a missing placement blockage, a 14 um channel, a macro
in a channel, a tile at 71% utilisation, 40% SLVT cells, a master that no LEF
defines, an incomplete DEF and a missing GDS.

Needs KLayout's Python module, tclsh and the ASAP7 kit
($FLOW_HOME/platforms/asap7). The checks run with the project's Python for
layouts, $PYTHON_EXE (/opt/eda/bin/python), which has KLayout's module; pytest
may run under another Python of the same version, to which the tests then add
the folder of KLayout's module:

    python3 -m pytest -q tests/test_checks.py
"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
# The project's Python with KLayout's module: $PYTHON_EXE.
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")


def klayout_path():
    """When the Python that runs pytest lacks KLayout's module, the
    site-packages folder of $PYTHON_EXE that holds it, if that Python is the
    same version (the tests then fail at import if it is not found)."""
    try:
        import klayout.db  # noqa: F401
        return None
    except ImportError:
        pass
    probe = ("import os, sys, klayout; print(sys.version_info[:2]);"
             " print(os.path.dirname(os.path.dirname(klayout.__file__)))")
    run = subprocess.run([PYTHON_EXE, "-c", probe], capture_output=True, text=True)
    lines = run.stdout.split("\n")
    if run.returncode == 0 and lines[0].strip() == str(tuple(sys.version_info[:2])):
        return lines[1].strip()
    return None


KLAYOUT_PATH = klayout_path()
if KLAYOUT_PATH:
    sys.path.append(KLAYOUT_PATH)
sys.path.insert(0, str(ROOT / "flow" / "lib" / "checks"))

import channels  # noqa: E402
import common  # noqa: E402
import keepout  # noqa: E402
import slvt  # noqa: E402
import utilisation  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CASES = ROOT / "tests" / "cases" / "checks"
TOPPLAN = ROOT / "flow" / "lib" / "topplan.tcl"
STD_LEFS = [KIT / "lef" / "asap7_tech_1x_201209.lef",
            KIT / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
            KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"]
TOP_LEFS = [str(p) for p in STD_LEFS + [CASES / "blocks.lef"]]
TILE_LEFS = [str(p) for p in STD_LEFS]

UM = 1000
COLUMNS = (10, 42, 74, 106)
KEEPOUT = (80, 30, 100, 50)


# ---------------------------------------------------------------------------
# Layout writers
# ---------------------------------------------------------------------------

def top_def(path, columns=COLUMNS, cell_inside=False, m3_inside=False, m9="across",
            blockage=True, ram_in_channel=False, slvt_cells=3, lvt_cells=7, complete=True):
    """A small top: die 150 x 100 um, tiles, a register file, standard cells,
    an M8 strap (horizontal, y = 40) and an M9 strap (vertical, x = 90)."""
    comps = []
    for t in range(8):
        x = columns[t % 4]
        y, orient = (5, "N") if t < 4 else (75, "FS")
        comps.append(f"- u_tile{t} msm_tile + FIXED ( {x * UM} {y * UM} ) {orient} ;")
    comps.append(f"- u_bank2.u_set1 regfile_6x8 + FIXED ( {102 * UM} {28 * UM} ) N ;")
    if ram_in_channel:
        comps.append(f"- u_bank0.u_set0 regfile_6x8 + FIXED ( {33 * UM} {10 * UM} ) N ;")
    cells = [("INVx1_ASAP7_75t_SL", slvt_cells), ("INVx1_ASAP7_75t_L", lvt_cells),
             ("TAPCELL_ASAP7_75t_SL", 4), ("FILLER_ASAP7_75t_SL", 6),
             ("DECAPx4_ASAP7_75t_SL", 2)]
    index = 0
    for master, count in cells:
        for _ in range(count):
            x = 20 * UM + 540 * (index % 20)
            y = 60 * UM + 270 * (index // 20)
            comps.append(f"- u_c{index} {master} + PLACED ( {x} {y} ) N ;")
            index += 1
    if cell_inside:
        comps.append(f"- u_planted INVx1_ASAP7_75t_L + PLACED ( {90 * UM} {40 * UM} ) N ;")
    nets = ["- n1 ( u_c0 A ) + ROUTED M2 ( 20000 55000 ) ( 40000 55000 ) VIA23"
            " NEW M3 ( 40000 55000 ) ( 40000 70000 ) ;"]
    if m3_inside:
        nets.append("- n2 + ROUTED M3 ( 85000 40000 ) ( 95000 40000 ) ;")
    special = [f"+ ROUTED M8 1600 + SHAPE STRIPE ( 0 {40 * UM} ) ( {150 * UM} {40 * UM} )"]
    if m9 == "across":
        special.append(f"NEW M9 1600 + SHAPE STRIPE ( {90 * UM} 0 ) ( {90 * UM} {100 * UM} )")
    elif m9 == "broken":
        special.append(f"NEW M9 1600 + SHAPE STRIPE ( {90 * UM} 0 ) ( {90 * UM} {45 * UM} )")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN surat_msm ;",
             f"UNITS DISTANCE MICRONS {UM} ;", f"DIEAREA ( 0 0 ) ( {150 * UM} {100 * UM} ) ;",
             f"COMPONENTS {len(comps)} ;"] + comps + ["END COMPONENTS"]
    if blockage:
        x0, y0, x1, y1 = (v * UM for v in KEEPOUT)
        lines += ["BLOCKAGES 1 ;", f"- PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;",
                  "END BLOCKAGES"]
    lines += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER"] + \
             ["  " + s for s in special] + ["  ;", "END SPECIALNETS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS"]
    if complete:
        lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return path


def gds_from_def(def_path, gds_path, extra_m3=False, extra_layer=None, extra_label=False):
    """The GDS as the flow's DEF-to-GDS step makes it (KLayout's reader with
    the kit's technology), with an optional shape planted in the keep-out on
    M3 or on a given (layer, datatype), or a label on M2's label layer, in a
    cell placed in the top."""
    import klayout.db as kdb
    layout = keepout.read_def_layout(str(def_path), TOP_LEFS, str(KIT))
    if extra_m3:
        _, by_lef = common.kit_layer_tables(str(KIT))
        extra_layer = by_lef["M3"]
    if extra_layer:
        index = layout.layer(*extra_layer)
        box = kdb.DBox(88, 38, 89, 42).to_itype(layout.dbu)
        layout.top_cell().shapes(index).insert(box)
    if extra_label:
        _, by_lef = common.kit_layer_tables(str(KIT))
        top = layout.top_cell()
        cell = layout.create_cell("LABELS")
        cell.shapes(layout.layer(*by_lef["M2.LABEL"])).insert(kdb.Text("n9", kdb.Trans()))
        where = kdb.Vector(round(91 / layout.dbu), round(41 / layout.dbu))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(where)))
    layout.write(str(gds_path))
    return gds_path


def tile_def(path, dff_lvt=200, inv_slvt=50, taps=40, decaps=100):
    """A small tile: 40 rows of 200 sites (core 10.8 x 10.8 um = 116.64 um2).
    DFFHQNx1 is 0.2916 um2, INVx1 0.04374, TAPCELL 0.02916, DECAPx4 0.1458."""
    rows = []
    for r in range(40):
        orient = "N" if r % 2 == 0 else "FS"
        rows.append(f"ROW ROW_{r} asap7sc7p5t 1080 {1080 + 270 * r} {orient} DO 200 BY 1"
                    f" STEP 54 0 ;")
    comps = []
    cells = [("DFFHQNx1_ASAP7_75t_L", dff_lvt), ("INVx1_ASAP7_75t_SL", inv_slvt),
             ("TAPCELL_ASAP7_75t_L", taps), ("DECAPx4_ASAP7_75t_SL", decaps)]
    for master, count in cells:
        for _ in range(count):
            comps.append(f"- u_c{len(comps)} {master} + PLACED ( 1080 1080 ) N ;")
    lines = ["VERSION 5.8 ;", "DESIGN msm_tile ;", f"UNITS DISTANCE MICRONS {UM} ;",
             "DIEAREA ( 0 0 ) ( 12960 12960 ) ;"] + rows + \
            [f"COMPONENTS {len(comps)} ;"] + comps + ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def items(result):
    return {item.name: item for item in result.items}


def run_keepout(tmp_path, gds_extra_m3=False, gds_extra_layer=None, gds_extra_label=False,
                **kwargs):
    def_path = top_def(tmp_path / "top.def", **kwargs)
    gds_path = gds_from_def(def_path, tmp_path / "top.gds", extra_m3=gds_extra_m3,
                            extra_layer=gds_extra_layer, extra_label=gds_extra_label)
    return items(keepout.check(str(def_path), str(gds_path), TOP_LEFS, str(TOPPLAN), str(KIT)))


KEEPOUT_ITEMS = ["keepout.source", "keepout.def.cells", "keepout.def.shapes", "keepout.def.M8",
                 "keepout.def.M9", "keepout.gds.shapes", "keepout.gds.M8", "keepout.gds.M9"]


def assert_only_failing(found, failing):
    assert sorted(found) == sorted(KEEPOUT_ITEMS)
    for name, item in found.items():
        assert item.passed == (name not in failing), f"{name}: {item.figure}"


# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

def test_keepout_plan_rectangle():
    settings = common.topplan_settings(str(TOPPLAN))
    rect = common.keepout_rect(settings, (0, 0, 150 * UM, 100 * UM), UM)
    assert rect == tuple(v * UM for v in KEEPOUT)


def test_keepout_clean_passes(tmp_path):
    assert_only_failing(run_keepout(tmp_path), [])


def test_keepout_m3_wire_inside_fails(tmp_path):
    found = run_keepout(tmp_path, m3_inside=True)
    assert_only_failing(found, ["keepout.def.shapes", "keepout.gds.shapes"])


def test_keepout_m3_shape_in_gds_fails(tmp_path):
    found = run_keepout(tmp_path, gds_extra_m3=True)
    assert_only_failing(found, ["keepout.gds.shapes"])


def test_keepout_label_in_gds_fails(tmp_path):
    found = run_keepout(tmp_path, gds_extra_label=True)
    assert_only_failing(found, ["keepout.gds.shapes"])
    assert "1 shapes inside" in found["keepout.gds.shapes"].figure


def test_keepout_unnamed_layer_in_gds_fails(tmp_path):
    # A layer that the kit does not name: only the DEF's placement blockage
    # may stand there.
    found = run_keepout(tmp_path, gds_extra_layer=(200, 0))
    assert_only_failing(found, ["keepout.gds.shapes"])


def test_keepout_cell_inside_fails(tmp_path):
    found = run_keepout(tmp_path, cell_inside=True)
    assert_only_failing(found, ["keepout.def.cells", "keepout.def.shapes", "keepout.gds.shapes"])


def test_keepout_missing_m9_fails(tmp_path):
    found = run_keepout(tmp_path, m9="none")
    assert_only_failing(found, ["keepout.def.M9", "keepout.gds.M9"])


def test_keepout_broken_m9_fails(tmp_path):
    found = run_keepout(tmp_path, m9="broken")
    assert_only_failing(found, ["keepout.def.M9", "keepout.gds.M9"])
    assert "do not cross" in found["keepout.gds.M9"].figure


def test_keepout_missing_blockage_fails(tmp_path):
    assert_only_failing(run_keepout(tmp_path, blockage=False), ["keepout.source"])


def test_keepout_incomplete_def_cannot_run(tmp_path):
    def_path = top_def(tmp_path / "top.def")
    gds_path = gds_from_def(def_path, tmp_path / "top.gds")
    top_def(tmp_path / "top.def", complete=False)
    os.utime(gds_path)
    result = keepout.check(str(def_path), str(gds_path), TOP_LEFS, str(TOPPLAN), str(KIT))
    assert not result.passed()
    assert "incomplete" in result.items[0].figure


# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

def test_channels_clean_passes(tmp_path):
    found = items(channels.check(str(top_def(tmp_path / "top.def")), TOP_LEFS))
    assert found["channels.width"].passed, found["channels.width"].figure
    assert "6 channels, widest 12.000 um" in found["channels.width"].figure
    assert found["channels.plain"].passed


def test_channels_14um_fails(tmp_path):
    def_path = top_def(tmp_path / "top.def", columns=(10, 42, 74, 108))
    found = items(channels.check(str(def_path), TOP_LEFS))
    assert not found["channels.width"].passed
    assert "widest 14.000 um" in found["channels.width"].figure
    assert "2 over the limit" in found["channels.width"].figure


def test_channels_macro_in_channel_fails(tmp_path):
    def_path = top_def(tmp_path / "top.def", ram_in_channel=True)
    found = items(channels.check(str(def_path), TOP_LEFS))
    assert found["channels.width"].passed
    assert not found["channels.plain"].passed


# ---------------------------------------------------------------------------
# Utilisation and SLVT share
# ---------------------------------------------------------------------------

def test_utilisation_clean_passes_fill_excluded(tmp_path):
    # 200 x 0.2916 + 50 x 0.04374 + 40 x 0.02916 = 61.67 um2 of 116.64: 52.9%;
    # with the 100 decaps (14.58 um2) it would be 65.4%.
    result = utilisation.check(str(tile_def(tmp_path / "tile.def")), TILE_LEFS)
    item = items(result)["utilisation.tile"]
    assert item.passed, item.figure
    assert item.figure.startswith("52.88%")


def test_utilisation_70pct_fails(tmp_path):
    # 280 x 0.2916 = 81.648 um2 = 70% of the core, plus the taps.
    def_path = tile_def(tmp_path / "tile.def", dff_lvt=280, inv_slvt=0)
    item = items(utilisation.check(str(def_path), TILE_LEFS))["utilisation.tile"]
    assert not item.passed
    assert item.figure.startswith("71.00%")


def test_slvt_clean_passes(tmp_path):
    # Tile: 50 of 250 cells (20%); the 100 SLVT decaps are fill and not counted.
    # Top: 3 of 10 cells (30%); SLVT taps and fill are not counted.
    result = slvt.check([("surat_msm", str(top_def(tmp_path / "top.def")), TOP_LEFS),
                         ("msm_tile", str(tile_def(tmp_path / "tile.def")), TILE_LEFS)])
    found = items(result)
    assert found["slvt.surat_msm"].passed and found["slvt.surat_msm"].figure.startswith("30.00%")
    assert found["slvt.msm_tile"].passed and found["slvt.msm_tile"].figure.startswith("20.00%")


def test_slvt_40pct_fails(tmp_path):
    top = top_def(tmp_path / "top.def", slvt_cells=4, lvt_cells=6)
    tile = tile_def(tmp_path / "tile.def", dff_lvt=150, inv_slvt=100)
    found = items(slvt.check([("surat_msm", str(top), TOP_LEFS),
                              ("msm_tile", str(tile), TILE_LEFS)]))
    assert not found["slvt.surat_msm"].passed
    assert found["slvt.surat_msm"].figure.startswith("40.00%")
    assert not found["slvt.msm_tile"].passed
    assert found["slvt.msm_tile"].figure.startswith("40.00%")


def test_unknown_master_cannot_run(tmp_path):
    def_path = tile_def(tmp_path / "tile.def")
    text = def_path.read_text().replace("DFFHQNx1_ASAP7_75t_L", "NOSUCHCELL", 1)
    def_path.write_text(text)
    result = slvt.check([("msm_tile", str(def_path), TILE_LEFS)])
    assert not result.passed()
    assert "could not run" in result.items[0].figure


# ---------------------------------------------------------------------------
# The runner on a build folder laid out as the flow lays it out
# ---------------------------------------------------------------------------

def flow_tree(base, **top_faults):
    """base/flow/LEVEL/results/asap7/LEVEL/base/6_final.* and the flow's
    KLayout technology file with its LEF list."""
    levels = {"surat_msm": TOP_LEFS, "msm_tile": TILE_LEFS}
    for level, lefs in levels.items():
        results = base / "flow" / level / "results" / "asap7" / level / "base"
        objects = base / "flow" / level / "objects" / "asap7" / level / "base"
        results.mkdir(parents=True)
        objects.mkdir(parents=True)
        entries = "".join(f"<lef-files>{p}</lef-files>" for p in lefs)
        (objects / "klayout.lyt").write_text(
            '<?xml version="1.0" encoding="utf-8"?>\n<technology><reader-options><lefdef>'
            f"{entries}</lefdef></reader-options></technology>\n")
        if level == "surat_msm":
            def_path = top_def(results / "6_final.def", **top_faults)
            gds_from_def(def_path, results / "6_final.gds")
        else:
            tile_def(results / "6_final.def")
    return base / "flow"


def run_runner(flow_build, out):
    command = [PYTHON_EXE, str(ROOT / "flow" / "lib" / "checks" / "run_checks.py"),
               "--root", str(ROOT), "--flow-build", str(flow_build), "--out", str(out),
               "--kit", str(KIT), "--retries", "0"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_runner_clean_passes(tmp_path):
    run = run_runner(flow_tree(tmp_path), tmp_path / "out")
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert run.returncode == 0, run.stdout + run.stderr
    assert "RESULT: PASS" in summary
    for name in ("keepout", "channels", "utilisation", "slvt"):
        assert (tmp_path / "out" / f"{name}.txt").is_file()


def test_runner_channel_fails(tmp_path):
    run = run_runner(flow_tree(tmp_path, columns=(10, 42, 74, 108)), tmp_path / "out")
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert run.returncode == 1
    assert "FAIL  channels.width" in summary and "RESULT: FAIL" in summary


def test_runner_missing_gds_fails(tmp_path):
    flow_build = flow_tree(tmp_path)
    (flow_build / "surat_msm" / "results" / "asap7" / "surat_msm" / "base" / "6_final.gds").unlink()
    run = run_runner(flow_build, tmp_path / "out")
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert run.returncode == 1
    assert "FAIL  keepout.run" in summary and "could not run" in summary


if __name__ == "__main__":
    sys.exit(pytest.main(["-q", __file__]))


# ---------------------------------------------------------------------------
# The commit label of the reports (flow/lib/checks/common.py git_commit and
# flow/lib/flat_summary.py git_commit): a change under runs/, where make
# signoff writes its excerpts while it runs, leaves the label on the commit;
# a change to any other tracked file is named.
# ---------------------------------------------------------------------------

def _label_repo(tmp_path):
    repo = tmp_path / "repo"
    (repo / "runs").mkdir(parents=True)
    (repo / "flow").mkdir()
    (repo / "runs" / "summary.txt").write_text("old\n")
    (repo / "flow" / "stage.tcl").write_text("old\n")
    env = dict(os.environ, GIT_AUTHOR_NAME="t", GIT_AUTHOR_EMAIL="t@t", GIT_COMMITTER_NAME="t",
               GIT_COMMITTER_EMAIL="t@t")
    for cmd in (["init", "-q"], ["add", "-A"], ["commit", "-q", "-m", "c"]):
        subprocess.run(["git", "-C", str(repo), *cmd], check=True, env=env)
    return repo


def _labels(repo):
    sys.path.insert(0, str(ROOT / "flow" / "lib" / "checks"))
    sys.path.insert(0, str(ROOT / "flow" / "lib"))
    try:
        import common
        import flat_summary
        saved = flat_summary.ROOT
        flat_summary.ROOT = str(repo)
        try:
            return common.git_commit(str(repo)), flat_summary.git_commit()
        finally:
            flat_summary.ROOT = saved
    finally:
        sys.path.pop(0)
        sys.path.pop(0)


def test_commit_label_ignores_runs(tmp_path):
    repo = _label_repo(tmp_path)
    head = subprocess.run(["git", "-C", str(repo), "rev-parse", "--short", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()
    assert _labels(repo) == (head, head)
    (repo / "runs" / "summary.txt").write_text("written by the run\n")
    checks_label, flat_label = _labels(repo)
    assert checks_label.startswith(head) and "modified" not in checks_label
    assert flat_label.startswith(head) and "uncommitted" not in flat_label


def test_commit_label_names_a_change_outside_runs(tmp_path):
    repo = _label_repo(tmp_path)
    (repo / "flow" / "stage.tcl").write_text("edited\n")
    checks_label, flat_label = _labels(repo)
    assert "modified outside runs/" in checks_label
    assert "uncommitted changes outside runs/" in flat_label
