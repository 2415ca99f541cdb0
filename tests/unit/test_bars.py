import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import bars  # noqa: E402


@pytest.mark.parametrize("ours, theirs, met", [
    (0.0, 0.0, True),
    (-0.1, 0.0, True),
    (0.001, 0.0, False),
    (0.2, 0.5, True),
    (0.5, 0.5, False),
    (-0.5, -0.454, True),
    (-0.3, -0.454, False),
    (0.0, -0.454, False),
])
def test_tns_bar_follows_the_signed_cost_of_the_baseline(ours, theirs, met):
    assert bars.tns_met(ours, theirs) is met


HEADER = "endpoint\tmode\tcorner\tsetup_slack\thold_slack\n"


def summary(folder, **changes):
    figures = {"antenna_nets_openroad": 0, "antenna_deck": {}, "density_markers": {}, "double_cut_pct": 96.0,
               "electrical": {"slew": {"slow": 0}, "capacitance": {"slow": 0}, "fanout": {"slow": 0}},
               "router_markers": 0, "drc_markers": {}, "std_cell_area_um2": 1000.0, "diode_area_um2": 0.0,
               "placement_status": "pass", "equiv_status": "pass"}
    figures.update(changes)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.json").write_text(json.dumps(figures))


def table(folder, rows):
    (folder / "endpoints.tsv").write_text(HEADER + "".join(f"{name}\tfunc\tslow\t{setup}\t{hold}\n"
                                                           for name, setup, hold in rows))


def run(tmp_path, finished_rows, known=""):
    for name, rows in (("start", [("a", -0.3, 0.1), ("b", 0.2, 0.1)]),
                       ("baseline", [("a", -0.1, 0.1), ("b", 0.2, 0.1)]),
                       ("finished", finished_rows)):
        summary(tmp_path / name)
        table(tmp_path / name, rows)
    (tmp_path / "report.json").write_text(json.dumps({"stages": [{"seconds": 60}], "digest": "x"}))
    (tmp_path / "README.md").write_text(known)
    command = [sys.executable, str(ROOT / "tools" / "bars.py"), "--block", "b1",
               "--start", str(tmp_path / "start"), "--baseline", str(tmp_path / "baseline"),
               "--finished", str(tmp_path / "finished"), "--report", str(tmp_path / "report.json"),
               "--known", str(tmp_path / "README.md"), "--out", str(tmp_path / "bars.json")]
    return subprocess.run(command, capture_output=True, text=True)


def test_a_baseline_gain_must_be_beaten(tmp_path):
    # the stock finishing gained 0.2 ns, the finished block only 0.1 ns
    result = run(tmp_path, [("a", -0.2, 0.1), ("b", 0.2, 0.1)])
    assert result.returncode == 1
    assert "tns_cost:func/slow" in result.stderr


def test_a_listed_miss_passes_and_a_larger_gain_meets_the_bar(tmp_path):
    assert run(tmp_path, [("a", -0.2, 0.1), ("b", 0.2, 0.1)], "`b1:tns_cost:func/slow`").returncode == 0
    assert run(tmp_path, [("a", -0.05, 0.1), ("b", 0.2, 0.1)]).returncode == 0


def test_an_unreadable_table_fails(tmp_path):
    result = run(tmp_path, [("a", "nan?", 0.1)])
    assert result.returncode == 1
    assert "cannot read" in result.stderr
