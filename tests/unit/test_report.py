import json
from pathlib import Path
from types import SimpleNamespace

import pytest

from trefoil import report
from trefoil.context import StageClock
from trefoil.records import ChangeList, ChangeRecord, Leftover

PARTS = ("format", "block", "settings", "command", "stages", "timing", "antenna", "vias",
         "density", "diodes", "parasitics", "leftovers")

LEFTOVERS = [
    Leftover("antenna", {"net": "n17", "pin": "u4/D", "layer": "Metal3"}, "diode_budget",
             "the diode area limit of 2.0 % is reached", "antenna"),
    Leftover("single_via", {"net": "n23", "layer": "Via1", "point": [4100, 7250]}, "pin",
             "Via1_DC1B meets pin u9/A at 0.12 um, 14 variants tried", "vias"),
    Leftover("density", {"layer": "Metal4", "rule": "M4.j", "window": [0, 0, 90000, 90000]},
             "no_space", "the filler rules allow 31.2 % at most", "fill"),
    Leftover("single_via", {"net": "core_clock", "layer": "Via2", "point": [100, 200]},
             "dont_touch", "the net is dont-touch", "vias"),
]


def clock(name, seconds, reroute_seconds=0.0):
    item = StageClock(name)
    item.seconds = seconds
    item.reroute_seconds = reroute_seconds
    return item


def context():
    changes = ChangeList("tiny", 1000)
    statuses = {"antenna": ["applied", "applied", "undone"],
                "vias": ["applied", "rejected", "undone", "applied", "applied"],
                "fill": ["applied"]}
    kinds = {"antenna": "diode", "vias": "via_swap", "fill": "fill"}
    for stage, items in statuses.items():
        for status in items:
            changes.add(ChangeRecord(id=changes.new_id(stage), stage=stage, kind=kinds[stage],
                                     objects={}, expect={}, after={}, status=status))
    scenes = {}
    for scene in ("func/slow", "func/fast"):
        scenes[scene] = {point: {"setup_wns": -0.013, "setup_tns": -0.052, "setup_failing": 7,
                                 "hold_wns": 0.021, "hold_tns": 0.0, "hold_failing": 0}
                         for point in ("start", "antenna", "vias", "fill")}
    figures = {
        "timing": {"scenes": scenes, "new_failures": [], "ledger": {
            "func/slow": {"start_tns": -0.052, "allowed": 0.0, "cost": 0.0}}},
        "antenna": {
            "start": {"openroad": {"violations": 12, "nets": 7},
                      "macro": {"violations": 4, "nets": 3, "pins_checked": 96},
                      "deck": {"violations": 9, "nets": 6, "runs": [{"markers": 9}]}},
            "end": {"openroad": {"violations": 1, "nets": 1},
                    "macro": {"violations": 0, "nets": 0, "pins_checked": 96},
                    "deck": {"violations": 0, "nets": 0, "runs": []}},
            "changes": {"diode": 2, "layer_jump": 5},
            "seconds": 61.2},
        "vias": {
            "start": {"vias": 5123, "multi": 0, "multi_pct": 0.0, "by_layer": {
                "Via1": {"vias": 3074, "single": 3074, "multi": 0},
                "Via2": {"vias": 2049, "single": 2049, "multi": 0}}},
            "end": {"vias": 5123, "multi": 4812, "multi_pct": 93.93, "by_layer": {
                "Via1": {"vias": 3074, "single": 205, "multi": 2869},
                "Via2": {"vias": 2049, "single": 106, "multi": 1943}},
                "by_master": {f"tf_Via1_{k}": {"vias": k, "single": 0} for k in range(40)}},
            "leftovers": {"pin": 211, "neighbor": 100},
            "target_pct": 95.0},
        "density": {
            "layers": {"Metal4": {"before": 0.21953, "after": 0.3417, "fill_area_um2": 5120.5,
                                  "fill_shapes": 733}},
            "out_of_limits": {"start": {"Metal4": {"M4.j": 3}}, "end": {"Metal4": {"M4.j": 1}}},
            "frontend": {"layers": {"Activ": {"before": 0.28141, "after": 0.3601}},
                         "out_of_limits": {"start": {"Activ": {"AFil.g": 1}}, "end": {}}}},
        "diodes": {"count": 3, "area_um2": 16.3296, "limit_um2": 412.5},
        "parasitics": {"extractions": 881, "extraction_seconds": 3.7, "stage_ends": [
            {"stage": "antenna", "nets_apart": 2, "largest_capacitance_pf": 0.0042}]},
    }
    return SimpleNamespace(
        settings=SimpleNamespace(name="tiny", path=Path("/blocks/tiny/block.toml")),
        changes=changes,
        clocks=[clock("antenna", 100.0, 30.0), clock("vias", 20.0), clock("fill", 12.5),
                clock("closing", 40.0)],
        figures=figures,
        leftovers=list(LEFTOVERS))


@pytest.fixture
def built():
    return report.build(context(), "trefoil finish block.toml")


def test_report_has_every_part(built):
    assert set(PARTS) <= set(built)
    assert built["format"] == "trefoil-report/1"
    assert built["block"] == "tiny"
    assert built["command"] == "trefoil finish block.toml"
    assert "block.toml" in built["settings"]


def test_stages_count_applied_undone_and_rejected(built):
    stages = {item["name"]: item for item in built["stages"]}
    counts = {name: (s["applied"], s["undone"], s["rejected"]) for name, s in stages.items()}
    assert counts["antenna"] == (2, 1, 0)
    assert counts["vias"] == (3, 1, 1)
    assert counts["fill"] == (1, 0, 0)
    assert counts["closing"] == (0, 0, 0)


def test_stage_run_time_leaves_reroutes_apart(built):
    antenna = next(item for item in built["stages"] if item["name"] == "antenna")
    assert antenna["reroute_seconds"] == pytest.approx(30.0)
    assert antenna["seconds"] == pytest.approx(70.0)


def test_every_leftover_is_in_the_json(built):
    left = built["leftovers"]
    assert len(left) == len(LEFTOVERS)
    for item, expected in zip(left, LEFTOVERS):
        assert (item["kind"], item["objects"], item["blocker"], item["detail"]) == (
            expected.kind, expected.objects, expected.blocker, expected.detail)


def test_text_names_every_leftover_with_its_blocker(built):
    lines = report.text(built).splitlines()
    for expected in LEFTOVERS:
        found = [line for line in lines if expected.detail in line]
        assert len(found) == 1, expected.detail
        assert expected.blocker in found[0]
        assert expected.kind in found[0]
        for value in expected.objects.values():
            if isinstance(value, str):
                assert value in found[0]


def test_text_gives_every_stage_and_scene(built):
    text = report.text(built)
    for name in ("antenna", "vias", "fill", "closing"):
        assert name in text
    for scene in ("func/slow", "func/fast"):
        assert scene in text


def leaf_numbers(node):
    if isinstance(node, dict):
        for child in node.values():
            yield from leaf_numbers(child)
    elif isinstance(node, list):
        for child in node:
            yield from leaf_numbers(child)
    elif isinstance(node, (int, float)) and not isinstance(node, bool):
        yield node


def test_text_gives_the_same_figures(built):
    text = report.text(built)
    for part in ("antenna", "vias", "density", "diodes", "parasitics"):
        found = dict(built[part])
        if part == "vias":
            del found["end"]["by_master"]
        for number in leaf_numbers(found):
            assert str(number) in text, f"{part}: {number}"


def row(text, *words):
    found = [line.split() for line in text.splitlines() if line.split()[:len(words)] ==
             list(words)]
    assert len(found) == 1, words
    return found[0]


def test_text_gives_the_parts_as_tables(built):
    text = report.text(built)
    assert "{" not in text.split("Left behind")[0]
    assert row(text, "openroad") == ["openroad", "12", "7", "1", "1"]
    assert row(text, "deck") == ["deck", "9", "6", "0", "0"]
    assert row(text, "Via1") == ["Via1", "3074", "3074", "0", "3074", "205", "2869"]
    assert row(text, "all") == ["all", "5123", "5123", "0", "5123", "311", "4812"]
    assert row(text, "Metal4", "M4.j") == ["Metal4", "M4.j", "3", "1"]
    assert row(text, "Activ", "AFil.g") == ["Activ", "AFil.g", "1", "0"]
    assert row(text, "pin") == ["pin", "211"]
    assert "tf_Via1_39" not in text


def test_check_text_gives_the_census_as_tables():
    census = {"format": "trefoil-check/1", "block": "tiny",
              "timing": {"scenes": {"func/slow": {"start": {"setup_wns": 0.125,
                                                            "hold_wns": 0.031}}}},
              "antenna": {"openroad": {"violations": 3, "nets": 2},
                          "violations": [{"checker": "openroad", "layer": "Metal3", "net": "a"},
                                         {"checker": "openroad", "layer": "Metal3", "net": "a"},
                                         {"checker": "openroad", "layer": "Metal4", "net": "b"}],
                          "diode_budget_um2": 412.5},
              "vias": {"by_layer": {"Via1": {"vias": 40, "single": 38, "multi": 2,
                                             "doublable": 31}},
                       "blocked_by": {"pin": 7}, "reachable_pct": 81.58},
              "fill": {"density": {"Metal2": 0.18013},
                       "out_of_limits": {"Metal2": {"M2.j": 1}}}}
    text = report.check_text(census)
    assert "{" not in text
    assert row(text, "func/slow")[:3] == ["func/slow", "start", "0.125"]
    assert row(text, "openroad", "Metal3") == ["openroad", "Metal3", "2", "1"]
    assert row(text, "Via1") == ["Via1", "40", "38", "2", "31"]
    assert row(text, "reachable_pct") == ["reachable_pct", "81.58"]
    assert row(text, "Metal2", "M2.j") == ["Metal2", "M2.j", "1"]
    assert "412.5" in text


def test_write_gives_json_and_text(built, tmp_path):
    report.write(built, tmp_path)
    assert json.loads((tmp_path / "report.json").read_text()) == json.loads(json.dumps(built))
    assert (tmp_path / "report.txt").read_text() == report.text(built)


def full_report():
    return {part: {"x": 1} for part in PARTS} | {"leftovers": [], "format": "trefoil-report/1"}


def test_full_run_needs_every_part():
    stages = ["antenna", "vias", "fill"]
    assert report.missing_parts(full_report(), stages) == []
    for part in ("stages", "timing", "antenna", "vias", "density", "diodes", "parasitics",
                 "leftovers"):
        partial = full_report()
        partial[part] = None
        assert report.missing_parts(partial, stages) == [part]


@pytest.mark.parametrize("stage, parts", [
    ("antenna", {"antenna", "diodes"}),
    ("vias", {"vias"}),
    ("fill", {"density"}),
])
def test_parts_required_by_each_stage(stage, parts):
    empty = {part: None for part in PARTS}
    missing = set(report.missing_parts(empty, [stage]))
    assert parts <= missing
    others = {"antenna", "diodes", "vias", "density"} - parts
    assert not (others & missing)
    assert {"stages", "timing", "leftovers", "parasitics"} <= missing
