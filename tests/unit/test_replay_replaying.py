import json
import os
from pathlib import Path

import pytest

import tight_block
import tiny_block
from conftest import openroad_result, run_trefoil

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / \
    "tech" / "drc"


def trefoil(*arguments, cwd):
    return run_trefoil(*arguments, cwd=cwd, timeout=600, tools=('openroad', 'klayout'))


def explain(result):
    return f"exit {result.returncode}\n{result.stderr[-3000:]}"


def replaying_finish(root, period=tight_block.PERIOD_NS):
    """A jump of mid and a detour standing on it, as an earlier list, replayed first by a
    finish of the tight block at the given clock period; returns that finish's result."""
    data = tiny_block.settings_data()
    for deck, key in (("ihp-sg13g2.drc", "drc_deck"), ("rule_decks/antenna.drc", "antenna_deck")):
        if not (DECKS / deck).is_file():
            pytest.fail(f"the kit's deck {DECKS / deck} is missing")
        data["kit"][key] = str(DECKS / deck)
    for variant in ("routed", "jump", "detour"):
        tight_block.write_settings(root / variant, variant, data, period=period)
    start = root / "routed" / "block.toml"
    chain = [{"id": "A000001", "kind": "reroute", "net": "mid",
              "target": str(root / "jump" / "block.toml")},
             {"id": "A000002", "kind": "reroute", "net": "mid",
              "source": str(root / "jump" / "block.toml"),
              "target": str(root / "detour" / "block.toml"), "depends_on": ["A000001"]}]
    openroad_result("wire_records.py", start, root / "earlier.jsonl", json.dumps(chain), cwd=root)
    return trefoil("finish", start, "--replay", root / "earlier.jsonl", "--output",
                   root / "finish", cwd=root)


@pytest.fixture(scope="module")
def replaying(tmp_path_factory):
    """The chain replayed first by a finish, whose own list is then replayed on the same
    start."""
    root = tmp_path_factory.mktemp("replaying")
    found = {"root": root, "finish": replaying_finish(root)}
    found["replay"] = trefoil("replay", root / "routed" / "block.toml",
                              root / "finish" / "changes.jsonl", "--output", root / "replay",
                              cwd=root)
    return found


@pytest.fixture(scope="module")
def replayed_break(tmp_path_factory):
    """The chain at 0.5845 ns, where out passes by 0.4 ps at the start and the jump fails
    it."""
    root = tmp_path_factory.mktemp("replayed_break")
    return {"root": root, "finish": replaying_finish(root, period=0.5845)}


def test_replaying_finish_ran_and_the_timer_refused_the_detour(replaying):
    assert replaying["finish"].returncode == 0, explain(replaying["finish"])
    report = json.loads((replaying["root"] / "finish" / "report.json").read_text())
    outcome = {item["id"]: item for item in report["replay"]}
    assert outcome["A000002"]["status"] == "rejected", outcome
    assert outcome["A000002"]["reason"].startswith("replay: func/slow setup"), outcome


def test_list_of_a_replaying_finish_replays_without_rejection(replaying):
    assert replaying["replay"].returncode == 0, explain(replaying["replay"])
    summary = json.loads((replaying["root"] / "replay" / "replay.json").read_text())
    rejected = [item for item in summary["records"] if item["status"] != "applied"]
    assert rejected == [], rejected
    assert summary["applied"] > 0


def test_replay_of_a_replaying_finish_gives_its_block(replaying):
    assert replaying["replay"].returncode == 0, explain(replaying["replay"])
    report = json.loads((replaying["root"] / "finish" / "report.json").read_text())
    summary = json.loads((replaying["root"] / "replay" / "replay.json").read_text())
    assert summary["digest"] == report["digest"]


def test_refused_record_leaves_its_net_as_the_records_that_stand_left_it(replaying):
    """mid carries the start's wire, or the jump's where the jump stands, never the detour's,
    and the vias doubled on it lie on that wire."""
    lines = (replaying["root"] / "finish" / "changes.jsonl").read_text().splitlines()[1:]
    records = {record["id"]: record for record in map(json.loads, lines)}
    wire_vias = {(6250, 10000), (6250, 13000), (24480, 13000), (24480, 9660)}
    if records["A000001"]["status"] == "applied":
        wire_vias = {(6250, 10000), (6250, 14000), (24480, 14000), (24480, 9660)}
    points = {tuple(record["objects"]["point"]) for record in records.values()
              if record["kind"] == "via_swap" and record["objects"]["net"] == "mid"}
    assert points, "no second cut on mid, so the case proves nothing"
    assert points <= wire_vias, sorted(points - wire_vias)


def test_replayed_record_that_fails_a_passing_endpoint_does_not_stay(replayed_break):
    report = json.loads((replayed_break["root"] / "finish" / "report.json").read_text())
    outcome = {item["id"]: item["status"] for item in report["replay"]}
    ledger = report["timing"]["ledger"]["func/slow"]
    assert ledger["now_tns"] >= -1e-6, (outcome, ledger)
    assert replayed_break["finish"].returncode == 0, explain(replayed_break["finish"])
