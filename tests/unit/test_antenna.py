import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import settings
import tiny_block
from conftest import openroad_result
from trefoil.stages import antenna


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


# a diode that passes timing but leaves its violation

CASE = Path(__file__).resolve().parents[1] / "cases" / "antenna" / "make_case.py"

# one block input whose run lies on Metal5, the top of the signal range, and comes in on
# Metal3 once rerouted; decaps keep every diode spot about 40 um from the flop and a
# Metal2 blockage lies between, so that the first diode is joined on Metal4 alone
DISTANT_DIODE = ["--inputs", "1", "--driven", "0", "--layers", "Metal2-Metal5",
                 "--avoid", "Metal3", "--clear", "60", "20", "14", "20",
                 "--clear", "60", "70", "4", "20", "--wall", "Metal2", "5", "-14", "80", "-1.5"]


@pytest.fixture(scope="module")
def distant_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("distant_diode")
    made = subprocess.run([sys.executable, str(CASE), "--out", str(folder), *DISTANT_DIODE,
                           "--run"], capture_output=True, text=True, timeout=300)
    if made.returncode != 0:
        log = folder / "flow.log"
        tail = log.read_text().splitlines()[-20:] if log.is_file() else []
        pytest.fail("the case did not build:\n" + made.stderr + "\n".join(tail))
    rules = folder / "rules.toml"
    rules.write_text(settings.KIT_RULES.read_text() + "\n[router]\nsignal_layers = {value = "
                     "[\"Metal2\", \"Metal5\"], unit = \"name\", rule = \"signal layers\", "
                     "source = \"antenna test case\"}\n")
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
        "klayout" / "tech" / "drc" / "rule_decks" / "antenna.drc"
    settings.write(folder, {
        "block": {"name": "antenna_case", "odb": "antenna_case.odb",
                  "gds": [str(tiny_block.CELL_GDS)], "output": "out"},
        "kit": {"rules": str(rules), "extraction_rules": str(tiny_block.RCX_RULES),
                "antenna_deck": str(deck), "diode": "sg13g2_antennanp",
                "filler_cells": ["sg13g2_fill_1", "sg13g2_fill_2"]},
        "mode": [{"name": "func", "sdc": ["antenna_case.sdc"]}],
        "corner": [{"name": "slow", "liberty": [str(tiny_block.SLOW_LIB)], "rc": "max"}],
        "antenna": {"diode_area_pct": 100.0},
        "run": {"workers": 1, "threads": 2},
    })
    return folder


def run_antenna(folder, *options):
    result = openroad_result("run_stage.py", folder / "block.toml", "antenna",
                             folder / "changes.jsonl", *options, cwd=folder)
    result["records"] = records_of(folder / "changes.jsonl")
    result["folder"] = folder
    return result


@pytest.fixture(scope="module")
def distant_diode(distant_case, tmp_path_factory):
    folder = tmp_path_factory.mktemp("distant_first") / "case"
    shutil.copytree(distant_case, folder)
    return run_antenna(folder)


@pytest.fixture(scope="module")
def distant_ranked(distant_case, tmp_path_factory):
    """The same case with the net near its setup limit, so that its candidates are ranked."""
    folder = tmp_path_factory.mktemp("distant_ranked") / "case"
    shutil.copytree(distant_case, folder)
    return run_antenna(folder, "--slack", "in_0=0.1:0.5")


def test_the_case_violates_on_the_top_signal_layer(distant_diode):
    nets, _ = antenna.parse_report(distant_diode["folder"] / "out" / "antenna" / "start" /
                                   "start_openroad.rpt")
    violated = {layer for layers in nets["in_0"].values() for layer, ratios in layers.items()
                if any(flag for _, _, flag in ratios.values())}
    assert "Metal5" in violated
    assert distant_diode["figures"]["start"]["openroad"]["nets"] == 1


def test_diode_that_leaves_its_violation_is_undone_and_the_next_one_clears_it(distant_diode):
    diodes = [record for record in distant_diode["records"] if record["kind"] == "diode"]
    assert len(diodes) == 2, [(record["id"], record["status"]) for record in diodes]
    first, second = diodes
    assert first["objects"]["min_layer"] == "Metal2"
    assert first["status"] == "undone"
    assert first["reason"] == "diode left the violation in place"
    assert second["objects"]["min_layer"] == "Metal4"
    assert second["status"] == "applied"


def test_only_the_diode_that_cleared_counts(distant_diode):
    figures = distant_diode["figures"]
    assert figures["changes"]["diode"] == 1
    assert figures["diodes"]["count"] == 1
    assert figures["end"]["openroad"]["violations"] == 0
    assert figures["end"]["deck"]["violations"] == 0
    assert distant_diode["leftovers"] == []


def test_ranked_net_never_takes_a_candidate_that_leaves_its_violation(distant_ranked):
    diodes = [record for record in distant_ranked["records"] if record["kind"] == "diode"]
    assert distant_ranked["figures"]["ranked"] == 1
    assert diodes[0]["objects"]["min_layer"] == "Metal2"
    assert diodes[0]["status"] == "undone"
    assert diodes[0]["reason"] == "diode left the violation in place"
    applied = [record for record in diodes if record["status"] == "applied"]
    assert [record["objects"]["min_layer"] for record in applied] == ["Metal4"]
    assert distant_ranked["figures"]["end"]["openroad"]["violations"] == 0
    assert distant_ranked["leftovers"] == []
