import copy
import importlib
import json

import pytest

import settings
import tiny_block
from conftest import openroad_result
from trefoil.records import ChangeRecord, KINDS
from trefoil.stages import base


@pytest.fixture(scope="module")
def editors():
    for stage in ("antenna", "vias", "fill"):
        importlib.import_module(f"trefoil.stages.{stage}")
    return base.EDITORS


def test_every_kind_the_stages_make_has_an_editor(editors):
    assert {"via_swap", "diode", "layer_jump", "reroute", "fill"} <= set(editors)
    assert set(editors) <= set(KINDS)


def flop_redraw(folder):
    """The via stage's change list on the flop block, and its one via_redraw record."""
    tiny_block.write(folder, "flop")
    settings.write(folder, tiny_block.settings_data())
    result = openroad_result("run_stage.py", folder / "block.toml", "vias",
                             folder / "changes.jsonl", cwd=folder)
    lines = (folder / "changes.jsonl").read_text().splitlines()
    records = [json.loads(line) for line in lines[1:]]
    redraws = [record for record in records if record["kind"] == "via_redraw"]
    assert len(redraws) == 1, [record["kind"] for record in records]
    return result, lines[0], records, redraws[0]


def replay_outcome(folder, header, records, *options):
    path = folder / "edited.jsonl"
    path.write_text("\n".join([header] + [json.dumps(record) for record in records]) + "\n")
    return openroad_result("replay.py", folder / "block.toml", path, *options, cwd=folder)


def test_via_redraw_has_an_editor_and_is_checked_on_replay(editors, tmp_path):
    assert "via_redraw" in editors
    assert editors["via_redraw"].group == editors["via_swap"].group == "vias"

    result, header, records, redraw = flop_redraw(tmp_path)
    assert redraw["objects"]["net"] == "clk" and redraw["status"] == "applied"
    same = replay_outcome(tmp_path, header, records, "--undo")
    assert same["outcome"][redraw["id"]] == "applied"
    assert same["replayed"] == result["finished"]
    assert same["undone"] == same["start"]

    renamed = replay_outcome(tmp_path, header, records, "--edit",
                             "block.findNet('clk').rename('clk_renamed')")
    assert renamed["outcome"][redraw["id"]] == "net missing"

    other_master = copy.deepcopy(records)
    next(r for r in other_master if r["id"] == redraw["id"])["objects"]["via"] = "Via1_YX"
    moved = replay_outcome(tmp_path, header, other_master)
    assert moved["outcome"][redraw["id"]] == "via moved"

    other_wire = copy.deepcopy(records)
    next(r for r in other_wire if r["id"] == redraw["id"])["expect"]["wires"]["clk"] = "0" * 16
    changed = replay_outcome(tmp_path, header, other_wire)
    assert changed["outcome"][redraw["id"]] == "wire changed: clk"
    assert set(changed["outcome"].values()) == {"applied", "wire changed: clk"}


def test_undo_takes_the_dependents_first(monkeypatch):
    from trefoil.records import ChangeList

    order = []

    class Logged(base.Editor):
        def undo(self, context, record):
            order.append(record.id)

    for kind in ("reroute", "via_swap", "fill"):
        monkeypatch.setitem(base.EDITORS, kind, Logged())
    changes = ChangeList("tiny", 1000)
    reroute = changes.add(ChangeRecord(id="A000001", stage="antenna", kind="reroute",
                                       objects={}, expect={}, after={}, nets=["p", "q"]))
    cut = changes.add(ChangeRecord(id="V000001", stage="vias", kind="via_swap", objects={},
                                   expect={}, after={}, depends_on=["A000001"]))
    fill = changes.add(ChangeRecord(id="F000001", stage="fill", kind="fill", objects={},
                                    expect={}, after={}, depends_on=["V000001"]))
    context = type("Context", (), {"changes": changes})()
    base.undo_record(context, reroute)
    assert order == ["F000001", "V000001", "A000001"]
    assert [r.status for r in (reroute, cut, fill)] == ["undone"] * 3
    assert cut.reason and fill.reason
