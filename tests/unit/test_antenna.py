import json

import pytest

import tiny_block
from conftest import openroad_result


def records_of(path):
    return [json.loads(line) for line in path.read_text().splitlines()[1:]]


@pytest.fixture(scope="module")
def blocks(tmp_path_factory):
    """The start (fillers beside u2), the block after a diode, and after a reroute of mid."""
    root = tmp_path_factory.mktemp("antenna")
    folders = {}
    for name, variant in (("start", "fillers"), ("diode", "diode"), ("jump", "fillers+jump")):
        folders[name] = root / name
        tiny_block.write_settings(folders[name], variant)
    made = {}
    for kind, target in (("diode", "diode"), ("layer_jump", "jump"), ("reroute", "jump")):
        path = root / f"{kind}.jsonl"
        made[kind] = openroad_result("antenna_records.py", folders["start"] / "block.toml",
                                     folders[target] / "block.toml", kind, path, cwd=root)
        made[kind]["records"] = records_of(path)
    return root, folders, made


def run_cases(root, folder, cases):
    path = root / "cases.json"
    path.write_text(json.dumps(cases))
    return openroad_result("cases.py", folder / "block.toml", path, cwd=root)


@pytest.fixture(scope="module")
def outcomes(blocks):
    root, folders, made = blocks
    diode = made["diode"]["records"]
    jump = made["layer_jump"]["records"]
    reroute = made["reroute"]["records"]
    renamed = "block.findNet('mid').rename('mid_renamed')\n"
    cases = {
        "diode": {"records": diode},
        "layer_jump": {"records": jump},
        "reroute": {"records": reroute},
        "jump, net renamed": {"records": jump, "edit": renamed},
        "diode, net renamed": {"records": diode, "edit": renamed},
        "diode, filler moved": {"records": diode,
                                "edit": "block.findInst('fill_b').setLocation(27840, 7560)\n"},
        "diode, filler gone": {
            "records": diode, "edit": "import odb\nodb.dbInst.destroy(block.findInst('fill_a'))\n"},
        "diode, name taken": {"records": diode, "edit": (
            "import odb\n"
            "master = block.getDb().findMaster('sg13g2_fill_1')\n"
            "inst = odb.dbInst.create(block, master, 'trefoil_diode_A000001')\n"
            "inst.setLocation(2400, 3780)\n")},
        "diode, pin gone": {"records": [dict(diode[0], objects=dict(diode[0]["objects"],
                                                                    pin="u9/A"))]},
    }
    found = run_cases(root, folders["start"], cases)
    moved = {"jump, wire changed": {"records": jump},
             "diode, wire changed": {"records": diode}}
    found.update(run_cases(root, folders["jump"], moved))
    return found


@pytest.mark.parametrize("kind, target", [("diode", "diode"), ("layer_jump", "jump"),
                                          ("reroute", "jump")])
def test_record_applies_and_gives_the_block_it_was_made_on(blocks, outcomes, kind, target):
    root, folders, made = blocks
    result = outcomes[kind]
    assert result["outcome"] == {"A000001": "applied"}
    assert result["start"] == made[kind]["start"]
    assert result["replayed"] == made[kind]["target"]
    assert result["undone"] == result["start"]


@pytest.mark.parametrize("case, reason", [
    ("jump, net renamed", "net missing"),
    ("diode, net renamed", "net missing"),
    ("diode, pin gone", "net missing"),
    ("diode, filler moved", "site taken"),
    ("diode, filler gone", "site taken"),
    ("diode, name taken", "site taken"),
    ("jump, wire changed", "wire changed"),
    ("diode, wire changed", "wire changed"),
])
def test_record_whose_expect_fails_is_rejected(outcomes, case, reason):
    result = outcomes[case]
    assert result["outcome"]["A000001"].startswith(reason), result["outcome"]
    assert result["replayed"] == result["start"], "a rejected record left an edit behind"


def test_diode_reaches_the_timer_as_netlist_edits(outcomes):
    edits = outcomes["diode"]["timing_edits"][0]
    ops = {edit["op"]: edit for edit in edits}
    assert ops["make_instance"]["instance"] == "trefoil_diode_A000001"
    assert ops["make_instance"]["master"] == "sg13g2_antennanp"
    assert ops["connect"]["instance"] == "trefoil_diode_A000001"
    assert "mid" in json.dumps(ops["connect"])


def test_wire_records_need_no_netlist_edit(outcomes):
    assert outcomes["layer_jump"]["timing_edits"] == [[]]
    assert outcomes["reroute"]["timing_edits"] == [[]]
