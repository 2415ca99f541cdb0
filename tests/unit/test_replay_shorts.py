import json
import os
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb
import pytest

import short_block
import tiny_block
from conftest import ROOT, need_tool, openroad_result, run_trefoil

SHORT = "illegal: metal short"
SPACING = "illegal: metal spacing"
RULES = tomllib.loads((ROOT / "trefoil" / "kit" / "sg13g2.rules.toml").read_text())
METAL3_SPACE = round(RULES["layer"]["Metal3"]["space"]["value"] * 1000)
DRC_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
    "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"


def trefoil(*arguments, cwd):
    return run_trefoil(*arguments, cwd=cwd, timeout=300)


def wire_list(root, name, *records):
    path = root / f"{name}.jsonl"
    specs = [{"id": number, "kind": "reroute", "net": net,
              "target": str(root / target / "block.toml")} for number, net, target in records]
    made = openroad_result("wire_records.py", root / "start" / "block.toml", path,
                           json.dumps(specs), cwd=root)
    return {"path": path, **made}


@pytest.fixture(scope="module")
def shorts(tmp_path_factory):
    """mid's wire taken across out's Metal3 stub, or within M3.b of it, by a record whose
    own expectations hold, followed by a legal record on in."""
    root = tmp_path_factory.mktemp("shorts")
    for folder, variant in (("start", "stub"), ("alone", "routed"), ("cross", "cross"),
                            ("near", "near"), ("west", "in_west")):
        short_block.write_settings(root / folder, variant)
    lists = {
        "short": wire_list(root, "short", ("A000001", "mid", "cross"),
                           ("A000002", "in", "west")),
        "near": wire_list(root, "near", ("A000001", "mid", "near"), ("A000002", "in", "west")),
        "west": wire_list(root, "west", ("A000002", "in", "west")),
    }
    cases = {"short": ("start", "short"), "near": ("start", "near"), "west": ("start", "west"),
             "alone": ("alone", "short")}
    (root / "cases.json").write_text(json.dumps({
        name: {"settings": str(root / folder / "block.toml"),
               "changes": str(lists[changes]["path"])}
        for name, (folder, changes) in cases.items()}))
    found = openroad_result("replay_cases.py", root / "cases.json", cwd=root)
    found.update(root=root, lists=lists)
    return found


def metal3(rows):
    region = kdb.Region()
    for layer, *box in rows:
        if layer == "Metal3":
            region.insert(kdb.Box(*box))
    return region.merged()


def test_case_draws_one_short_and_one_near_miss(shorts):
    stub = metal3(shorts["lists"]["short"]["start_shapes"]["out"])
    cross = metal3(shorts["lists"]["short"]["shapes"]["A000001"])
    near = metal3(shorts["lists"]["near"]["shapes"]["A000001"])
    assert not (cross & stub).is_empty()
    assert (near & stub).is_empty()
    assert not near.separation_check(stub, METAL3_SPACE).is_empty()
    assert near.separation_check(stub, 40).is_empty()


def test_record_that_shorts_another_net_is_rejected(shorts):
    outcome = shorts["short"]["outcome"]
    assert outcome["A000001"].startswith(SHORT), outcome
    assert outcome["A000002"] == "applied", outcome
    assert shorts["short"]["replayed"] == shorts["west"]["replayed"]


def test_record_within_metal_spacing_of_another_net_is_rejected(shorts):
    outcome = shorts["near"]["outcome"]
    assert outcome["A000001"].startswith(SPACING), outcome
    assert outcome["A000002"] == "applied", outcome
    assert shorts["near"]["replayed"] == shorts["west"]["replayed"]


def test_same_record_applies_where_the_other_net_is_absent(shorts):
    outcome = shorts["alone"]["outcome"]
    assert outcome == {"A000001": "applied", "A000002": "applied"}, outcome
    assert shorts["alone"]["replayed"] != shorts["alone"]["start"]
    assert shorts["west"]["outcome"] == {"A000002": "applied"}


def test_trefoil_replay_rejects_the_short_and_goes_on(shorts):
    root = shorts["root"]
    result = trefoil("replay", root / "start" / "block.toml", shorts["lists"]["short"]["path"],
                     "--output", root / "replayed", cwd=root)
    assert result.returncode == 0, f"exit {result.returncode}\n{result.stderr[-3000:]}"
    summary = json.loads((root / "replayed" / "replay.json").read_text())
    outcome = {item["id"]: item for item in summary["records"]}
    assert outcome["A000001"]["status"] == "rejected", outcome
    assert outcome["A000001"]["reason"].startswith(SHORT), outcome
    assert outcome["A000002"]["status"] == "applied", outcome
    assert (summary["applied"], summary["rejected"]) == (1, 1)
    assert summary["digest"] == shorts["west"]["replayed"]


# closing's check between nets

@pytest.fixture(scope="module")
def closing_runs(shorts):
    """Closing after the short and the legal record were drawn in as a stage draws them,
    and after the legal record alone."""
    need_tool("klayout")
    if not DRC_DECK.is_file():
        pytest.fail(f"the kit's DRC deck {DRC_DECK} is missing")
    root = shorts["root"]
    data = tiny_block.settings_data()
    data["kit"]["drc_deck"] = str(DRC_DECK)
    runs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for name in ("short", "west"):
            folder = root / f"closing_{name}"
            short_block.write_settings(folder, "stub", data)
            runs[name] = pool.submit(openroad_result, "closing_short.py", folder / "block.toml",
                                     shorts["lists"][name]["path"], cwd=folder, timeout=600)
    return {name: run.result() for name, run in runs.items()}


def test_closing_undoes_a_record_that_left_a_short(closing_runs):
    result = closing_runs["short"]
    assert result["planted"] != result["start"]
    record = result["records"]["A000001"]
    assert record["status"] == "undone", result
    assert record["reason"].startswith("closing:"), record
    assert "short" in record["reason"].lower(), record
    assert result["records"]["A000002"]["status"] == "applied", result["records"]


def test_closing_undoes_nothing_without_a_short(closing_runs):
    result = closing_runs["west"]
    assert result["records"] == {"A000002": {"status": "applied", "reason": ""}}, result
    assert result["closed"] == result["planted"] != result["start"]
    assert result["verdict"] is True, result
