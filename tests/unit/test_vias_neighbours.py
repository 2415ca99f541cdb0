import hashlib
import json
import re

import pytest

import neighbour_block
import tiny_block
from conftest import openroad_result

TARGET = ["mid", "Via2", *tiny_block.MID_VIA2]
NEIGHBOUR_FIELDS = {"on", "blocked", "planned", "router_calls", "batches_kept", "targets",
                    "targets_doubled", "moved_nets", "new_single", "new_doubled", "put_back",
                    "reroutes_kept", "moved_nets_kept", "failed", "reroute_seconds",
                    "router_check_seconds", "plan_seconds"}


def block_folder(tmp_path_factory, reroute, dont_touch=("in",), use="SIGNAL", limits=None):
    folder = tmp_path_factory.mktemp("neighbours")
    data = tiny_block.settings_data()
    data["block"]["dont_touch"] = list(dont_touch)
    if reroute is not None:
        data["vias"] = {"neighbour_reroute": reroute, **(limits or {})}
    neighbour_block.write_settings(folder, data=data, use=use)
    return folder


def run_vias(folder, *options):
    return openroad_result("vias_neighbours.py", folder / "block.toml",
                           folder / "changes.jsonl", *options, cwd=folder)


def replay(folder, *options):
    return openroad_result("replay_listed.py", folder / "block.toml", folder / "changes.jsonl",
                           *options, cwd=folder)


def reroutes(records):
    return [r for r in records if r["kind"] == "reroute" and r["stage"] == "vias"]


def position(records, record_id):
    return [r["id"] for r in records].index(record_id)


def at_target(records):
    return [r for r in records if r["kind"] in ("via_swap", "via_redraw")
            and [r["objects"]["net"], r["objects"]["layer"], *r["objects"]["point"]] == TARGET]


def leftovers_at(result, point):
    return [item for item in result["leftovers"] if item["objects"].get("point") == list(point)]


def wire_digest(items):
    return hashlib.sha256(json.dumps(items, separators=(",", ":")).encode()).hexdigest()[:16]


def comparable(record):
    return {key: record[key] for key in ("id", "kind", "stage", "status", "objects", "expect",
                                         "after", "nets", "depends_on")}


@pytest.fixture(scope="module")
def off(tmp_path_factory):
    return {mode: run_vias(block_folder(tmp_path_factory, reroute))
            for mode, reroute in (("default", None), ("false", False))}


@pytest.fixture(scope="module")
def on(tmp_path_factory):
    folder = block_folder(tmp_path_factory, True)
    return folder, run_vias(folder)


# the setting off

def test_off_by_default_and_no_router_call(off):
    for mode, result in off.items():
        assert result["router_calls"] == [], mode
        assert result["figures"]["neighbours"]["on"] is False, mode
        assert result["figures"]["reroute_seconds"] == 0, mode
        assert reroutes(result["records"]) == [], mode


def test_off_leaves_the_blocked_via_single_for_a_neighbour(off):
    result = off["default"]
    assert at_target(result["records"]) == []
    left = leftovers_at(result, tiny_block.MID_VIA2)
    assert [item["blocker"] for item in left] == ["neighbor"], left
    assert result["figures"]["neighbours"]["blocked"] == 1


def test_off_records_are_those_the_stage_made_before_the_reroute(off, on):
    default, explicit = off["default"], off["false"]
    assert [comparable(r) for r in default["records"]] == \
        [comparable(r) for r in explicit["records"]]
    assert default["finished_digest"] == explicit["finished_digest"]

    _, result = on
    reroute = reroutes(result["records"])[0]
    before = result["records"][:position(result["records"], reroute["id"])]
    assert [comparable(r) for r in default["records"]] == [comparable(r) for r in before]


# out rerouted away from mid's Via2

def test_one_router_call_for_the_blocking_net_with_the_owner_held(on):
    _, result = on
    assert len(result["router_calls"]) == 1, result["router_calls"]
    call = result["router_calls"][0]
    assert call["nets"] == ["out"]
    assert call["fixed"] == ["mid"]


def test_reroute_record_has_the_documented_fields(on):
    _, result = on
    records = reroutes(result["records"])
    assert len(records) == 1, records
    record = records[0]
    assert re.fullmatch(r"V\d{6}", record["id"])
    assert record["stage"] == "vias" and record["status"] == "applied"
    assert record["objects"] == {"nets": ["out"], "vias": [TARGET]}
    assert record["nets"] == ["out"]
    assert set(record["expect"]["wires"]) == {"out"}
    assert set(record["after"]["wires"]) == {"out"}
    assert {"mid", "out"} <= set(record["affected_nets"])
    assert "in" not in record["affected_nets"]
    assert set(record["timing"]) == {"func/slow"}

    # the new wire is written whole, and its digest is the digest of its items
    new = record["after"]["wires"]["out"]
    assert new["items"] and new["digest"] == wire_digest(new["items"])
    assert new["digest"] != record["expect"]["wires"]["out"]
    assert record["expect"]["wires"]["out"] != result["start"]["out"]


def test_reroute_depends_on_every_earlier_record_of_the_moved_net(on):
    _, result = on
    records = result["records"]
    reroute = reroutes(records)[0]
    earlier = [r["id"] for r in records[:position(records, reroute["id"])]
               if r["status"] == "applied" and "out" in r["nets"]]
    assert earlier, "no record on out before the reroute, so the case proves nothing"
    assert sorted(reroute["depends_on"]) == sorted(earlier)


def test_records_after_the_reroute_depend_on_it(on):
    _, result = on
    records = result["records"]
    reroute = reroutes(records)[0]
    later = records[position(records, reroute["id"]) + 1:]
    assert later
    for record in later:
        assert record["kind"] in ("via_swap", "via_redraw"), record
        assert reroute["id"] in record["depends_on"], record
        assert set(record["nets"]) <= {"mid", "out"}, record


def test_blocked_via_is_doubled_after_the_reroute(on):
    _, result = on
    records = result["records"]
    reroute = reroutes(records)[0]
    found = at_target(records)
    assert len(found) == 1, found
    assert found[0]["status"] == "applied" and found[0]["after"]["cuts"] == 2
    assert position(records, found[0]["id"]) > position(records, reroute["id"])
    assert leftovers_at(result, tiny_block.MID_VIA2) == []


def test_reroute_is_timed_alone_before_its_second_cuts(on):
    _, result = on
    records = result["records"]
    reroute = reroutes(records)[0]
    batches = result["asked"]
    assert [reroute["id"]] in batches, batches
    alone = batches.index([reroute["id"]])
    for record in records[position(records, reroute["id"]) + 1:]:
        asked = [number for number, batch in enumerate(batches) if record["id"] in batch]
        assert asked and asked[0] > alone, (record["id"], batches)


def test_report_fields(on):
    _, result = on
    figures = result["figures"]
    neighbours = figures["neighbours"]
    assert NEIGHBOUR_FIELDS <= set(neighbours), sorted(NEIGHBOUR_FIELDS - set(neighbours))
    assert neighbours["on"] is True
    counts = {key: neighbours[key] for key in (
        "blocked", "planned", "router_calls", "batches_kept", "targets", "targets_doubled",
        "moved_nets", "reroutes_kept", "moved_nets_kept", "put_back")}
    assert counts == {"blocked": 1, "planned": 1, "router_calls": 1, "batches_kept": 1,
                      "targets": 1, "targets_doubled": 1, "moved_nets": 1, "reroutes_kept": 1,
                      "moved_nets_kept": 1, "put_back": 0}
    assert neighbours["failed"] == []
    assert neighbours["new_doubled"] <= neighbours["new_single"]
    for key in ("reroute_seconds", "router_check_seconds", "plan_seconds"):
        assert isinstance(neighbours[key], (int, float)) and neighbours[key] >= 0, key
    assert figures["reroute_seconds"] == neighbours["reroute_seconds"]
    assert isinstance(figures["seconds_without_router"], (int, float))

    # the records on out made before the reroute stand, but their vias are gone
    records = result["records"]
    reroute = reroutes(records)[0]
    assert figures["swaps"]["replaced_by_reroute"] == len(reroute["depends_on"])
    cuts = [r for r in records if r["kind"] in ("via_swap", "via_redraw")
            and r["status"] == "applied"]
    assert figures["swaps"]["applied"] == len(cuts) - len(reroute["depends_on"])
    left = {(item["objects"]["net"], item["blocker"]) for item in result["leftovers"]}
    assert left == {("in", "dont_touch")}, result["leftovers"]


def test_dont_touch_net_is_never_moved(on):
    _, result = on
    assert result["finished"]["in"] == result["start"]["in"]
    assert all("in" not in r["nets"] for r in result["records"])


def test_replay_on_the_same_block_is_identical(on):
    folder, result = on
    replayed = replay(folder, "--undo")
    applied = [r["id"] for r in result["records"] if r["status"] == "applied"]
    assert replayed["outcome"] == {record_id: "applied" for record_id in applied}
    assert replayed["start"] == result["start_digest"]
    assert replayed["replayed"] == result["finished_digest"]
    assert replayed["undone"] == result["start_digest"]


def test_replay_without_the_blocking_wire_rejects_the_reroute_and_its_cuts(on):
    folder, result = on
    edit = "import odb\nodb.dbWire.destroy(block.findNet('out').getWire())"
    outcome = replay(folder, "--edit", edit)["outcome"]
    records = result["records"]
    reroute = reroutes(records)[0]
    for record_id in reroute["depends_on"]:
        assert outcome[record_id] != "applied", (record_id, outcome)
    assert outcome[reroute["id"]] != "applied", outcome

    # the target's pair would fit with out gone, so only its dependency rejects it
    target = at_target(records)[0]
    assert outcome[target["id"]].startswith("depends on "), outcome
    for record in records[position(records, reroute["id"]) + 1:]:
        assert outcome[record["id"]] != "applied", (record["id"], outcome)
    for record in records[:position(records, reroute["id"])]:
        if "out" not in record["nets"]:
            assert outcome[record["id"]] == "applied", (record["id"], outcome)


# blockers that must stay

@pytest.mark.parametrize("blocker", ["dont_touch", "clock_path", "clock_net", "antenna"])
def test_blocker_that_may_not_move_is_left_alone(tmp_path_factory, blocker):
    if blocker == "dont_touch":
        result = run_vias(block_folder(tmp_path_factory, True, dont_touch=("in", "out")))
        assert result["finished"]["out"] == result["start"]["out"]
    else:
        if blocker == "clock_path":
            result = run_vias(block_folder(tmp_path_factory, True), "--clock-nets", "out")
        elif blocker == "clock_net":
            result = run_vias(block_folder(tmp_path_factory, True, use="CLOCK"))
        else:
            result = run_vias(block_folder(tmp_path_factory, True), "--antenna", "out")
        # out's own vias are still doubled, so only the kinds of its records are compared
        kinds = {r["kind"] for r in result["records"]
                 if "out" in r["nets"] and r["stage"] == "vias"}
        assert kinds == {"via_swap"}, kinds
    assert result["router_calls"] == []
    assert reroutes(result["records"]) == []
    assert at_target(result["records"]) == []
    left = leftovers_at(result, tiny_block.MID_VIA2)
    assert [item["blocker"] for item in left] == ["neighbor"], left
    assert result["figures"]["neighbours"]["on"] is True
    assert result["figures"]["neighbours"]["blocked"] == 1
    assert result["figures"]["neighbours"]["planned"] == 0


@pytest.mark.parametrize("limits", [{"neighbour_calls": 0}, {"neighbour_nets_per_call": 0}])
def test_limits_leave_the_via_to_its_neighbour(tmp_path_factory, limits):
    result = run_vias(block_folder(tmp_path_factory, True, limits=limits))
    assert result["router_calls"] == []
    assert reroutes(result["records"]) == []
    left = leftovers_at(result, tiny_block.MID_VIA2)
    assert [item["blocker"] for item in left] == ["neighbor"], left
    assert result["figures"]["neighbours"]["router_calls"] == 0


# undo and refusal

@pytest.fixture(scope="module")
def undone(tmp_path_factory):
    return {mode: run_vias(block_folder(tmp_path_factory, True), "--undo", mode)
            for mode in ("reroute", "earlier")}


def test_undo_of_the_reroute_cascades_to_its_second_cuts(undone, off):
    result = undone["reroute"]
    reroute = reroutes(result["records"])[0]
    assert result["undone_record"] == reroute["id"]
    after = {r["id"]: r for r in result["after_undo"]["records"]}
    assert after[reroute["id"]]["status"] == "undone"
    later = result["records"][position(result["records"], reroute["id"]) + 1:]
    assert later
    for record in later:
        assert after[record["id"]]["status"] == "undone", after[record["id"]]
        assert reroute["id"] in after[record["id"]]["reason"], after[record["id"]]
    for record_id in reroute["depends_on"]:
        assert after[record_id]["status"] == "applied"

    # out gets the wire it had before the call, and the block is the one without the pass
    assert result["after_undo"]["wires"]["out"] == reroute["expect"]["wires"]["out"]
    assert result["after_undo"]["digest"] == off["default"]["finished_digest"]


def test_undo_of_a_record_under_the_reroute_undoes_the_reroute_first(undone):
    result = undone["earlier"]
    reroute = reroutes(result["records"])[0]
    assert result["undone_record"] in reroute["depends_on"]
    after = {r["id"]: r for r in result["after_undo"]["records"]}
    assert after[result["undone_record"]]["status"] == "undone"
    assert after[reroute["id"]]["status"] == "undone"
    for record in result["records"][position(result["records"], reroute["id"]) + 1:]:
        assert after[record["id"]]["status"] == "undone", after[record["id"]]


def test_reroute_refused_by_timing_is_undone_and_its_via_stays_single(tmp_path_factory, on):
    _, accepted = on
    reroute_id = reroutes(accepted["records"])[0]["id"]
    result = run_vias(block_folder(tmp_path_factory, True), "--refuse", reroute_id)
    reroute = next(r for r in result["records"] if r["id"] == reroute_id)
    assert reroute["kind"] == "reroute" and reroute["status"] == "undone"
    assert reroute["reason"].startswith("timing: "), reroute["reason"]
    assert result["finished"]["out"] == reroute["expect"]["wires"]["out"]
    assert at_target(result["records"]) == []
    left = leftovers_at(result, tiny_block.MID_VIA2)
    assert [item["blocker"] for item in left] == ["neighbor"], left
    assert "; moving out failed: " in left[0]["detail"], left[0]["detail"]
    neighbours = result["figures"]["neighbours"]
    assert neighbours["reroutes_kept"] == 0 and neighbours["batches_kept"] == 0
    assert len(neighbours["failed"]) == 1


def test_reroute_whose_target_stays_single_is_undone_with_its_dependents(tmp_path_factory, on):
    _, accepted = on
    reroute_id = reroutes(accepted["records"])[0]["id"]
    target_id = at_target(accepted["records"])[0]["id"]
    result = run_vias(block_folder(tmp_path_factory, True), "--refuse", target_id)
    records = {r["id"]: r for r in result["records"]}
    reroute = records[reroute_id]
    assert reroute["kind"] == "reroute" and reroute["status"] == "undone"
    assert reroute["reason"] == "no target via was doubled after the reroute"
    later = result["records"][position(result["records"], reroute_id) + 1:]
    assert [r["id"] for r in later if r["id"] != target_id]
    for record in later:
        assert record["status"] == "undone", record
    assert result["finished"]["out"] == reroute["expect"]["wires"]["out"]
    assert reroute_id in result["forgotten"]
    neighbours = result["figures"]["neighbours"]
    assert neighbours["reroutes_kept"] == 0 and neighbours["targets_doubled"] == 0
    assert neighbours["failed"] == [{"batch": "vias01", "reason": reroute["reason"]}]
