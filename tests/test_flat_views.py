"""Tests of the views-against-flat comparison (flow/lib/flat_views.py) on planted inputs.

tests/cases/flat_views/good holds a hand-written set of one corner's four sessions
(flat, top_view, tile_view, tile_pair), the Liberty views (the top's, the tile's plain view and
its early and late views) and the comparison SDC, in which every view is at most 2.2 ps kinder
than flat timing (the top's 1.0 ps, the tile's pair nowhere); its top_view and tile_pair sessions read the early and late views with -min
and -max, the top's cell without cell delay derates, the tile's with the SDC's (0.95 and 1.05). tests/cases/flat_views/planted holds session files with
one fault each, which replace their good counterpart. Each test runs the comparison as
make flat-views does (the 'compare' command) and checks its verdict. No timing session runs.
"""

from __future__ import annotations

import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow" / "lib"))
import flat_views  # noqa: E402

CASES = ROOT / "tests" / "cases" / "flat_views"


def run_compare(folder: Path, out: Path, threshold: float = 5.0,
                pair_threshold: float | None = None) -> int:
    return flat_views.main([
        "compare", "--sessions", str(folder), "--corners", "ss", "--view-corner", "ss=slow",
        "--top-lib", str(folder / "surat_msm_{corner}.lib"),
        "--tile-lib", str(folder / "msm_tile_{corner}.lib"),
        "--tile-pair-lib", str(folder / "msm_tile_{corner}_late.lib"),
        "--sdc", str(folder / "compare.sdc"), "--out", str(out), "--excerpt", str(out / "excerpt.txt"),
        "--threshold", str(threshold)]
        + ([] if pair_threshold is None else ["--tile-pair-threshold", str(pair_threshold)]))


def planted(tmp_path: Path, name: str) -> Path:
    """The good set with one session file replaced by tests/cases/flat_views/planted/NAME."""
    folder = tmp_path / "sessions"
    shutil.copytree(CASES / "good", folder)
    source = CASES / "planted" / name
    target = folder / (name.split("_ss_")[0] + "_ss.tsv")
    assert target.exists(), target
    shutil.copyfile(source, target)
    return folder


def test_good_set_passes(tmp_path, capsys):
    assert run_compare(CASES / "good", tmp_path / "out") == 0
    text = (tmp_path / "out" / "views.txt").read_text()
    assert "No defect." in text
    assert "msm_tile view SS setup: largest difference +2.2 ps at u_tile0/stall" in text
    # The flat setup time at the tile's stall pin, in the view's frame: 79.77 + 2.23.
    assert "stall in         setup      1     79.8     82.0" in text
    # The tile's early and late views: their own block, less kind than flat at every pin.
    assert "msm_tile early/late view SS setup: largest difference -1.8 ps at u_tile0/stall" in text
    assert "msm_tile early/late view SS hold: largest difference -0.9 ps at u_tile0/stall" in text
    assert ("views read: msm_tile_slow_early.lib (-min), msm_tile_slow_late.lib (-max); cell "
            "msm_tile with the SDC's cell delay derates 0.95/1.05") in text
    # Its setup time at stall is the late view's, 4 ps above the plain view's 79.8.
    assert "stall in         setup      1     83.8     82.0" in text
    assert (tmp_path / "out" / "excerpt.txt").read_text().startswith("Surat-MSM: the levels'")


def test_kinder_plain_tile_view_is_reported_not_judged(tmp_path, capsys):
    # The tile's plain view (the flow's, kept as the top was built with it) 10.1 ps kinder than
    # flat timing at a pin where the pair is 7.1 ps kinder: with an 8 ps threshold, reported and
    # no defect; with 5 ps the pair's pin alone is the defect.
    folder = planted(tmp_path, "flat_ss_tile_hold_kinder.tsv")
    assert run_compare(folder, tmp_path / "out", threshold=8.0) == 0
    out = capsys.readouterr().out
    assert ("The tile's plain view, not judged: 1 pin(s) and check(s) kinder than flat timing by "
            "more than 8 ps, by up to 10.1 ps.") in out
    assert "No defect." in out
    assert run_compare(folder, tmp_path / "out") == 1
    out = capsys.readouterr().out
    assert "1 defect(s)" in out and "msm_tile early/late ss hold u_tile0/stall: the view is " \
        "kinder by 7.1 ps" in out and "msm_tile ss hold" not in out


def test_kinder_tile_pair_is_a_defect(tmp_path, capsys):
    folder = planted(tmp_path, "tile_pair_ss_hold_kinder.tsv")
    assert run_compare(folder, tmp_path / "out") == 1
    out = capsys.readouterr().out
    assert "msm_tile early/late ss hold u_tile0/acc_valid: the view is kinder by 12.0 ps" in out


def test_kinder_top_view_is_a_defect(tmp_path, capsys):
    folder = planted(tmp_path, "flat_ss_port_setup_kinder.tsv")
    assert run_compare(folder, tmp_path / "out") == 1
    assert "surat_msm ss setup part_valid: the view is kinder by 11.0 ps" in capsys.readouterr().out


def test_pessimistic_view_is_no_defect(tmp_path, capsys):
    folder = planted(tmp_path, "flat_ss_view_pessimistic.tsv")
    assert run_compare(folder, tmp_path / "out") == 0
    text = (tmp_path / "out" / "views.txt").read_text()
    assert "part_* in                    setup      1     21.0     40.0    -19.0  flat" in text


def test_threshold_is_strict(tmp_path):
    # The good set's top view is 1.0 ps kinder than flat at grid_dr_data[0]: a threshold of
    # 0.9 ps makes it a defect.
    assert run_compare(CASES / "good", tmp_path / "out", threshold=1.1) == 0
    assert run_compare(CASES / "good", tmp_path / "out", threshold=0.9) == 1


def test_tile_pair_threshold_of_its_own(tmp_path, capsys):
    # The good set's tile pair is nowhere kinder; with a pair 12 ps kinder at one pin for hold,
    # a tile pair threshold of 0 ps makes the pin a defect where the top's 15 ps does not.
    folder = planted(tmp_path, "tile_pair_ss_hold_kinder.tsv")
    assert run_compare(CASES / "good", tmp_path / "good", threshold=15.0, pair_threshold=0.0) == 0
    assert run_compare(folder, tmp_path / "out", threshold=15.0) == 0
    assert "kinder than flat timing at all (by more than 0.05 ps), by up to 12.0 ps" in \
        capsys.readouterr().out
    assert run_compare(folder, tmp_path / "out", threshold=15.0, pair_threshold=0.0) == 1


def test_arc_missing_from_the_view_is_a_defect(tmp_path, capsys):
    folder = planted(tmp_path, "top_view_ss_missing_arc.tsv")
    assert run_compare(folder, tmp_path / "out") == 1
    assert ("surat_msm ss setup grid_dr_data[1]: flat timing constrains it (slack 41.0 ps), "
            "the view does not") in capsys.readouterr().out


@pytest.mark.parametrize("name, message", [
    ("top_view_ss_single_view.tsv", "did not read an early view with read_liberty -min and a late "
     "view with -max (read: plain surat_msm_slow.lib)"),
    ("top_view_ss_derated_view.tsv", "did not give the view's cell surat_msm the cell delay "
     "derates (1.0, 1.0)"),
    ("tile_pair_ss_single_view.tsv", "the tile_pair session did not read an early view with "
     "read_liberty -min and a late view with -max (read: plain msm_tile_slow.lib)"),
    ("tile_pair_ss_without_derates.tsv", "the tile_pair session did not give the view's cell "
     "msm_tile the cell delay derates (0.95, 1.05)"),
    ("flat_ss_truncated.tsv", "truncated (no 'end' line)"),
    ("flat_ss_unparsed.tsv", "cannot read 'port\tpart_valid\tinput\t20.00'"),
    ("tile_view_ss_error.tsv", "the session recorded an error: flat_tile_pins"),
    ("tile_view_ss_frame.tsv", "the comparison's frame is wrong"),
])
def test_unreadable_or_inconsistent_session_fails(tmp_path, capsys, name, message):
    folder = planted(tmp_path, name)
    assert run_compare(folder, tmp_path / "out") == 1
    assert message in capsys.readouterr().err


def test_missing_session_fails(tmp_path, capsys):
    folder = tmp_path / "sessions"
    shutil.copytree(CASES / "good", folder)
    (folder / "tile_view_ss.tsv").unlink()
    assert run_compare(folder, tmp_path / "out") == 1
    assert "tile_view_ss.tsv: missing" in capsys.readouterr().err


def test_missing_tile_pair_session_fails(tmp_path, capsys):
    folder = tmp_path / "sessions"
    shutil.copytree(CASES / "good", folder)
    (folder / "tile_pair_ss.tsv").unlink()
    assert run_compare(folder, tmp_path / "out") == 1
    assert "tile_pair_ss.tsv: missing" in capsys.readouterr().err


def test_missing_clock_tree_path_fails(tmp_path, capsys):
    folder = tmp_path / "sessions"
    shutil.copytree(CASES / "good", folder)
    lib = folder / "surat_msm_slow.lib"
    lib.write_text(lib.read_text().replace("max_clock_tree_path", "min_clock_tree_path"))
    assert run_compare(folder, tmp_path / "out") == 1
    assert "the top's view has no clock tree path on clk" in capsys.readouterr().err


def test_comparison_sdc_leaves_out_reference_pins():
    text = ("# -reference_pin in a comment stays\n"
            "set_input_delay -clock clk -reference_pin [get_pins {u_a.q[3]$_DFF_P_/CLK}] -max 470 "
            "[get_ports part_valid]\n")
    result = flat_views.comparison_sdc(text, "planted.sdc")
    assert "set_input_delay -clock clk -max 470 [get_ports part_valid]" in result
    assert "# -reference_pin in a comment stays" in result
    with pytest.raises(flat_views.ViewsError, match="no -reference_pin"):
        flat_views.comparison_sdc("create_clock -name clk -period 943 [get_ports clk]\n", "p.sdc")
    with pytest.raises(flat_views.ViewsError, match="cannot read"):
        flat_views.comparison_sdc("set_input_delay -reference_pin $pin -max 1 [get_ports a]\n"
                                  "set_input_delay -clock clk -reference_pin [get_pins {x/CLK}] "
                                  "-max 1 [get_ports b]\n", "p.sdc")


def test_wrapper_has_the_views_ports():
    text = flat_views.wrapper((CASES / "good" / "surat_msm_slow.lib").read_text(), "w")
    assert "module w (clk, grid_dr_data, part_valid);" in text
    assert "  output [1:0] grid_dr_data;" in text
    assert "  surat_msm u_view (" in text
