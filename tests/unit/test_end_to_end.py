import json
import os
from pathlib import Path

import pytest

import settings
import tiny_block
from conftest import openroad_result, run_trefoil

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc"


def trefoil(*arguments, cwd):
    return run_trefoil(*arguments, cwd=cwd, timeout=600, tools=('openroad', 'klayout'))


def tiny_settings(folder, output, stages=None):
    for deck in (DECKS / "ihp-sg13g2.drc", DECKS / "rule_decks" / "antenna.drc"):
        if not deck.is_file():
            pytest.fail(f"the kit's deck {deck} is missing")
    data = tiny_block.settings_data(output)
    data["kit"]["drc_deck"] = str(DECKS / "ihp-sg13g2.drc")
    data["kit"]["antenna_deck"] = str(DECKS / "rule_decks" / "antenna.drc")
    if stages is not None:
        data["run"]["stages"] = stages
    return settings.write(folder, data, f"{output}.toml")


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("end_to_end")
    tiny_block.write(folder)
    inputs = {path.name: path.read_bytes() for path in folder.iterdir()}
    found = {"folder": folder}
    found["check"] = trefoil("check", tiny_settings(folder, "check"), cwd=folder)
    found["finish"] = trefoil("finish", tiny_settings(folder, "finish"), cwd=folder)
    found["replay"] = trefoil("replay", tiny_settings(folder, "replay"),
                              folder / "finish" / "changes.jsonl", cwd=folder)
    found["replay_without_fill"] = trefoil(
        "replay", tiny_settings(folder, "replay_without_fill", ["antenna", "vias"]),
        folder / "finish" / "changes.jsonl", cwd=folder)
    found["inputs_after"] = {name: (folder / name).read_bytes() for name in inputs}
    found["inputs"] = inputs
    return found


def explain(result):
    return f"exit {result.returncode}\n{result.stderr[-3000:]}"


def test_check_reports_the_start(runs):
    assert runs["check"].returncode == 0, explain(runs["check"])
    folder = runs["folder"] / "check"
    result = json.loads((folder / "check.json").read_text())
    assert (folder / "check.txt").read_text().strip()
    text = json.dumps(result)
    for checker in ("openroad", "deck"):
        assert checker in result["antenna"], checker
    assert "out_of_limits" in text
    assert "Metal2" in json.dumps(result.get("fill") or result.get("density"))
    vias = result["vias"]
    assert vias["single"] == 6
    assert "by_layer" in vias and "Via1" in vias["by_layer"] and "Via2" in vias["by_layer"]
    assert "single_at_pins" in vias
    assert "func/slow" in json.dumps(result["timing"])


def test_finish_ends_with_every_bar_held(runs):
    assert runs["finish"].returncode == 0, explain(runs["finish"])


def test_finish_writes_block_change_list_and_report(runs):
    folder = runs["folder"] / "finish"
    for name in ("tiny.def", "tiny.odb", "changes.jsonl", "report.json", "report.txt"):
        assert (folder / name).is_file(), name
    report = json.loads((folder / "report.json").read_text())
    assert report["format"] == "trefoil-report/1"
    for part in ("stages", "timing", "antenna", "vias", "density", "diodes", "parasitics",
                 "leftovers"):
        assert report.get(part) is not None, part


def test_change_list_names_the_start_block(runs):
    folder = runs["folder"]
    header = json.loads((folder / "finish" / "changes.jsonl").read_text().splitlines()[0])
    start = openroad_result("digest_probe.py", folder / "check.toml", "none", cwd=folder)
    assert header["start_digest"] == start["before"]
    assert header["block"] == "tiny" and header["dbu"] == 1000


def test_replay_on_the_same_block_applies_every_record_and_is_identical(runs):
    assert runs["replay"].returncode == 0, explain(runs["replay"])
    folder = runs["folder"]
    summary = json.loads((folder / "replay" / "replay.json").read_text())
    applied = [json.loads(line) for line in
               (folder / "finish" / "changes.jsonl").read_text().splitlines()[1:]]
    applied = [record["id"] for record in applied if record["status"] == "applied"]
    assert applied
    assert summary["rejected"] == 0
    assert [item["id"] for item in summary["records"] if item["status"] == "applied"] == applied
    digests = openroad_result("odb_digest.py", folder / "finish" / "tiny.odb",
                              folder / "replay" / "tiny.odb", cwd=folder)
    finished, replayed = digests.values()
    assert finished["digest"] == replayed["digest"]
    assert finished["fills"] == replayed["fills"] > 0


def test_inputs_are_never_written(runs):
    assert runs["inputs_after"] == runs["inputs"]


def overlay_shapes(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    found = {"cells": sorted(cell.name for cell in layout.each_cell())}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes = [shape.bbox() for shape in layout.top_cell().shapes(index).each()]
        found[f"{info.layer}/{info.datatype}"] = sorted(
            (box.left, box.bottom, box.right, box.top) for box in boxes)
    return found


def test_replay_draws_the_front_end_overlay_when_fill_is_a_stage(runs):
    folder = runs["folder"]
    finished = folder / "finish" / "tiny.frontend_fill.gds"
    replayed = folder / "replay" / "tiny.frontend_fill.gds"
    assert finished.is_file()
    assert replayed.is_file(), "replay wrote no front-end overlay"
    shapes = overlay_shapes(finished)
    assert shapes["cells"] == ["tiny"]
    assert any(boxes for key, boxes in shapes.items() if key != "cells")
    assert overlay_shapes(replayed) == shapes
    summary = json.loads((folder / "replay" / "replay.json").read_text())
    assert Path(summary["frontend"]["overlay"]).resolve() == replayed.resolve()

    without = runs["replay_without_fill"]
    assert without.returncode == 0, explain(without)
    assert not (folder / "replay_without_fill" / "tiny.frontend_fill.gds").exists()
    summary = json.loads((folder / "replay_without_fill" / "replay.json").read_text())
    assert "frontend" not in summary
    assert summary["rejected"] == 0


def test_report_times_every_scene_at_the_start_and_after_each_stage(runs):
    report = json.loads((runs["folder"] / "finish" / "report.json").read_text())
    timing = report["timing"]
    points = timing["scenes"]["func/slow"]
    assert {"start", "antenna", "vias", "fill"} <= set(points)
    for point, figures in points.items():
        for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
                    "hold_failing"):
            assert isinstance(figures.get(key), (int, float)), (point, key)
    assert "func/slow" in timing["ledger"]
    assert timing["new_failures"] == []
    text = (runs["folder"] / "finish" / "report.txt").read_text()
    assert "func/slow" in text
