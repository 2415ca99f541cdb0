import pytest

import chains_block
import settings
from conftest import openroad_result

# slacks are read to 1 fs, and a trial must give exactly what a fresh timing gives
FS = 1e-6

# single: a trial on chain a, undone as a trial is. stage_end_pair: batches on chains a and c
# kept, both named at the stage end and undone in turn. dependent: two batches on chain a, the
# second building on the first, and the first undone with its dependent. rejected_trial: a
# trial on chains a and c in which chain c's tight output refuses its record, undone, and then
# chain a's record kept. Each is followed by trials on chains b and d, which nothing else
# touched.
SCENARIOS = ("single", "stage_end_pair", "dependent", "rejected_trial")
START = {"rejected_trial": "tight"}
REFUSED = {"rejected_trial": {"mid_c"}}
LATER = {"later_b": "out_b", "later_d": "out_d"}


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    root = tmp_path_factory.mktemp("trial_state")
    for variant in ("routed", "detour", "detour2"):
        chains_block.write_settings(root / variant, variant)
    chains_block.write_settings(root / "tight", "routed", tight=("c",))
    return root


@pytest.fixture(scope="module", params=SCENARIOS)
def scenario(request, case):
    name = request.param
    start = case / START.get(name, "routed")
    snapshots = case / f"snapshots_{name}"
    result = openroad_result("trial_state.py", start / "block.toml",
                             case / "detour" / "block.toml", case / "detour2" / "block.toml",
                             name, snapshots, cwd=case)

    # the same blocks timed afresh, from the database each snapshot wrote
    paths = {}
    for point, taken in result["snapshots"].items():
        data = chains_block.settings_data()
        data["block"]["odb"] = taken["odb"]
        del data["block"]["def"], data["block"]["lef"]
        paths[point] = settings.write(start, data, f"fresh_{name}_{point}.toml")
    fresh = openroad_result("fresh_timing.py", *paths.values(), cwd=case)
    result["fresh"] = {point: fresh[str(path)] for point, path in paths.items()}
    result["name"] = name
    return result


def step(result, label):
    found = [item for item in result["steps"] if item["label"] == label]
    assert len(found) == 1, [item["label"] for item in result["steps"]]
    return found[0]


def differences(held, fresh):
    """Endpoints or nets whose slacks differ by more than 1 fs, or that only one side has."""
    found = []
    for scene in sorted(set(held) | set(fresh)):
        mine, theirs = held.get(scene, {}), fresh.get(scene, {})
        for key in sorted(set(mine) | set(theirs)):
            pair, other = mine.get(key), theirs.get(key)
            if pair is None or other is None:
                found.append((scene, key, pair, other))
                continue
            for a, b in zip(pair, other):
                if (a is None) != (b is None) or (a is not None and abs(a - b) > FS):
                    found.append((scene, key, pair, other))
                    break
    return found


def test_every_record_of_the_scenario_was_timed_and_judged_as_planned(scenario):
    refused = set()
    for item in scenario["steps"]:
        assert item["timed"], item["label"]
        assert sorted(item["verdicts"]) == sorted(item["records"]), item["label"]
        for verdict in item["verdicts"].values():
            if not verdict["ok"]:
                refused.update(verdict["nets"])
    assert refused == REFUSED.get(scenario["name"], set())
    assert {"later_b", "later_d"} <= {item["label"] for item in scenario["steps"]}


def test_trial_after_an_undo_reads_only_its_own_nets(scenario):
    """The nets a later trial finds changed are its records' nets, their affected nets and
    the nets coupled to those; nothing of an undone record comes back."""
    for label in LATER:
        item = step(scenario, label)
        extra = sorted(set(item["changed"]) - set(item["allowed"]))
        undone = sorted({net for record in scenario["undone"] if record["id"] not in item["records"]
                         for net in record["nets"] + record["affected_nets"]}
                        & set(item["changed"]) - set(item["allowed"]))
        assert not extra and not undone, (
            f"{scenario['name']} {label}: changed {item['changed']}, own and coupled "
            f"{item['allowed']}; nets of undone records {undone}; "
            f"{item['unexplained']} changed nets named by no record")


def test_slack_held_after_an_undo_equals_a_fresh_timing(scenario):
    held = scenario["snapshots"]["undone"]
    fresh = scenario["fresh"]["undone"]["endpoints"]
    for what in ("held", "workers"):
        apart = differences(held[what], fresh)
        assert not apart, (f"{scenario['name']}: endpoint slacks the judge holds ({what}) "
                           f"against a fresh timing, first of {len(apart)}: {apart[0]}")


def test_criticality_after_an_undo_equals_a_fresh_timing(scenario):
    held = scenario["snapshots"]["undone"]["criticality"]
    fresh = scenario["fresh"]["undone"]["criticality"]
    apart = differences({"all": held}, {"all": fresh})
    assert not apart, (f"{scenario['name']}: net criticality against a fresh timing, first of "
                       f"{len(apart)}: {apart[0]}")


def test_slack_held_after_an_applied_reroute_equals_a_fresh_timing(scenario):
    held = scenario["snapshots"]["applied"]
    fresh = scenario["fresh"]["applied"]["endpoints"]
    for what in ("held", "workers"):
        apart = differences(held[what], fresh)
        assert not apart, (f"{scenario['name']}: endpoint slacks the judge holds ({what}) "
                           f"against a fresh timing, first of {len(apart)}: {apart[0]}")


def test_later_trials_see_no_slack_move_off_their_own_paths(scenario):
    """Each later trial moves one chain, so between the judge's slacks before it and its
    first timing only that chain's endpoint may move; an endpoint that moves in a trial of
    another chain shows a state that is not the database's."""
    moved = {}
    for label, own in LATER.items():
        item = step(scenario, label)
        for scene, pins in item["moved"].items():
            for pin, checks in pins.items():
                if pin != own:
                    moved.setdefault(label, []).append((scene, pin, checks))
    assert not moved, f"{scenario['name']}: {moved}"
