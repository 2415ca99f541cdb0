import json
import math
import os
import shutil
import subprocess
from pathlib import Path
from types import SimpleNamespace

import pytest

import policy_case
import settings
from conftest import ROOT, need_tool, openroad_result
from trefoil import config, report
from trefoil.errors import InputError
from trefoil.records import ChangeList

EPSILON = 1e-6


def records_of(path):
    return [json.loads(line) for line in Path(path).read_text().splitlines()[1:]]


def setup_tns(summary, point):
    return summary["scenes"]["func/slow"][point]["setup_tns"]


# timing.tns_budget_ns in the block settings

def budget_settings(folder, budget):
    data = settings.full()
    data["timing"] = {"tns_budget_ns": {"func/slow": budget}}
    return settings.write(folder, data)


def test_settings_accept_a_negative_budget(inputs):
    try:
        loaded = config.load(budget_settings(inputs, -0.251))
    except InputError as error:
        loaded, refused = None, str(error)
    assert loaded is not None, f"a negative budget was refused: {refused}"
    assert loaded.tns_budget_ns["func/slow"] == pytest.approx(-0.251)
    assert loaded.tns_budget_ns["test/slow"] == 0


@pytest.mark.parametrize("budget", ["nan", "inf", "-inf"])
def test_settings_refuse_a_budget_that_is_not_finite(inputs, budget):
    path = budget_settings(inputs, 0.5)
    path.write_text(path.read_text().replace('"func/slow" = 0.5', f'"func/slow" = {budget}'))
    assert budget in path.read_text()
    with pytest.raises(InputError) as caught:
        config.load(path)
    assert "func/slow" in str(caught.value)


# the ledger through an antenna stage end and a via stage end, on the tiny block: a diode
# on net mid costs the path to out about 10 ps, and a via stage record that sends net
# out round a detour about 8 ps more

FAILING_BY = 0.030
# a start slack inside the diode's reach of the setup margin, and a budget that the diode
# keeps and the via record then exceeds
NEAR_MARGIN = 0.024
BETWEEN_RECORDS = 0.015


def ledger_probe(root, name, output_delay, budget, records, later=True, ends="vias,closing"):
    folder = root / name
    policy_case.write_ledger_block(folder, "fillers", output_delay, budget)
    options = ["--later", records["vias"]] if later else []
    return openroad_result("policy_ledger.py", folder / "block.toml", "--antenna",
                           records["antenna"], *options, "--ends", ends, cwd=root)


@pytest.fixture(scope="module")
def ledger_runs(tmp_path_factory):
    root = tmp_path_factory.mktemp("policy_ledger")
    folders = {}
    for name, variant in (("start", "fillers"), ("diode", "diode"),
                          ("detour", "diode+out_detour")):
        folders[name] = root / name
        policy_case.write_ledger_block(folders[name], variant)
    records = {"antenna": root / "antenna.jsonl", "vias": root / "vias.jsonl"}
    openroad_result("antenna_records.py", folders["start"] / "block.toml",
                    folders["diode"] / "block.toml", "diode", records["antenna"], cwd=root)
    openroad_result("policy_records.py", folders["diode"] / "block.toml",
                    folders["detour"] / "block.toml", records["vias"], "--net", "out",
                    "--stage", "vias", "--id", "V000001", cwd=root)
    plain = openroad_result("judge_probe.py", folders["start"] / "block.toml", cwd=root)
    slack = plain["start"]["scenes"]["func/slow"]["start"]["setup_wns"]
    tight = 0.2 + slack + FAILING_BY
    near = 0.2 + slack - NEAR_MARGIN
    return {"passing": ledger_probe(root, "passing", 0.2, None, records),
            "failing": ledger_probe(root, "failing", tight, None, records),
            "failing_with_budget": ledger_probe(root, "failing_with_budget", tight, 1.0, records),
            "failing_within_antenna": ledger_probe(root, "failing_within_antenna", tight,
                                                   BETWEEN_RECORDS, records),
            "near_margin": ledger_probe(root, "near_margin", near, None, records, later=False,
                                        ends="vias")}


def test_ledger_case_fails_setup_and_both_records_cost(ledger_runs):
    scenes = ledger_runs["failing"]["vias"]
    start = ledger_runs["failing"]["start"]["scenes"]["func/slow"]["start"]["setup_tns"]
    assert start == pytest.approx(-FAILING_BY, abs=0.002)
    ledger = ledger_runs["failing"]["vias"]["ledger"]["func/slow"]
    assert ledger["now_tns"] < start - 0.010, scenes


# Timing policy, Retry without earlier records: a scene beyond its ledger makes no suspect
# at the antenna stage's end
def test_antenna_stage_end_names_no_suspect_for_a_ledger_overrun(ledger_runs):
    end = ledger_runs["failing"]["antenna"]
    assert end["ledger"]["func/slow"]["now_tns"] < end["ledger"]["func/slow"]["start_tns"]
    assert end["suspects"] == []


# Timing policy, Ledger: a later batch may not take a scene further beyond its budget
def test_via_record_that_takes_the_scene_further_beyond_its_ledger_is_refused(ledger_runs):
    verdict = ledger_runs["failing"]["verdicts"]["V000001"]
    assert not verdict["ok"], verdict


# Timing policy, Ledger: at the via stage's end only its own records are suspects
def test_via_stage_end_names_only_its_own_records(ledger_runs):
    end = ledger_runs["failing"]["vias"]
    assert end["outside_ledger"], end
    assert end["suspects"] == ["V000001"]


# Timing policy, Ledger: a via batch that ends with the scene beyond its budget is refused
def test_via_record_that_takes_the_scene_beyond_its_ledger_is_refused(ledger_runs):
    result = ledger_runs["failing_within_antenna"]
    antenna = result["antenna"]["ledger"]["func/slow"]
    assert antenna["start_tns"] - antenna["now_tns"] < BETWEEN_RECORDS, antenna
    assert result["antenna"]["outside_ledger"] == []
    assert not result["verdicts"]["V000001"]["ok"], result["verdicts"]
    assert result["vias"]["suspects"] == ["V000001"]


# reference manual, Stage order: closing traces to the records of the via and fill stages
def test_closing_names_no_antenna_record(ledger_runs):
    end = ledger_runs["failing"]["closing"]
    assert end["outside_ledger"], end
    assert end["suspects"] == ["V000001"]


# Timing policy, Effects: a protected endpoint that stays at or above 0 within its margin
# makes no suspect at the antenna stage's end, and the later stages keep that slack as its
# limit
def test_intrusion_left_by_the_antenna_stage_is_kept_by_the_next_stage(ledger_runs):
    result = ledger_runs["near_margin"]
    after = result["summary"]["scenes"]["func/slow"]["antenna"]["setup_wns"]
    assert 0 <= after < 0.02, result["summary"]["scenes"]
    assert result["antenna"]["suspects"] == []
    assert result["vias"]["new_failures"] == [] and result["vias"]["suspects"] == []


def test_via_record_within_the_budget_is_kept(ledger_runs):
    result = ledger_runs["failing_with_budget"]
    assert result["verdicts"]["V000001"]["ok"], result["verdicts"]
    assert result["vias"]["suspects"] == []


# reference manual, Report: timing.ledger
def test_ledger_gives_each_stage_spend_and_they_add_up_to_the_cost(ledger_runs):
    result = ledger_runs["failing"]
    start = setup_tns(result["summary"], "start")
    after_antenna = setup_tns(result["summary"], "antenna")
    after_vias = setup_tns(result["summary"], "vias")
    entry = result["summary"]["ledger"]["func/slow"]
    missing = {"start_tns", "now_tns", "budget", "spent", "cost", "within"} - set(entry)
    assert not missing, f"ledger lacks {sorted(missing)}: {entry}"
    assert entry["start_tns"] == start and entry["now_tns"] == after_vias
    assert entry["budget"] == 0
    assert entry["spent"]["antenna"] == pytest.approx(round(start - after_antenna, 6), abs=EPSILON)
    assert entry["spent"]["vias"] == pytest.approx(round(after_antenna - after_vias, 6),
                                                   abs=EPSILON)
    assert entry["spent"]["antenna"] > 0.005 and entry["spent"]["vias"] > 0.005
    assert entry["cost"] == pytest.approx(round(start - after_vias, 6), abs=EPSILON)
    assert abs(sum(entry["spent"].values()) - entry["cost"]) <= EPSILON
    assert entry["within"] is False


# reference manual, Report: within is the cost held against the budget plus 1e-6 ns
def test_ledger_within_a_budget(ledger_runs):
    entry = ledger_runs["failing_with_budget"]["summary"]["ledger"]["func/slow"]
    assert entry.get("budget") == 1.0
    assert entry.get("cost", 0) > 0.01, entry
    assert entry.get("within") is True


# Timing policy, Ledger: a start that passes everywhere is held at a cost of exactly 0
def test_start_that_passes_keeps_a_cost_of_exactly_zero(ledger_runs):
    result = ledger_runs["passing"]
    assert result["verdicts"]["V000001"]["ok"], result["verdicts"]
    for scene, entry in result["summary"]["ledger"].items():
        assert entry.get("cost") == 0, (scene, entry)
        spent = entry.get("spent") or {}
        assert {"antenna", "vias"} <= set(spent), (scene, entry)
        assert all(value == 0 for value in spent.values()), (scene, entry)
        assert entry.get("within") is True, (scene, entry)


def ledger_table(text):
    """The rows of the TNS ledger table as {column: cell}, located by its header."""
    lines = text.splitlines()
    header = next((k for k, line in enumerate(lines) if "spent antenna" in line.lower()), None)
    assert header is not None, "report.txt has no ledger table with a spent antenna column:\n" + \
        text[:1500]
    rule = lines[header + 1]
    spans, k = [], 0
    while k < len(rule):
        if rule[k] == "-":
            end = k
            while end < len(rule) and rule[end] == "-":
                end += 1
            spans.append((k, end))
            k = end
        else:
            k += 1
    names = [lines[header][a:b].strip().lower() for a, b in spans]
    rows = {}
    for line in lines[header + 2:]:
        if not line.strip():
            break
        cells = [line[a:b].strip() for a, b in spans]
        cells[-1] = line[spans[-1][0]:].strip()
        rows[cells[0]] = dict(zip(names, cells))
    return rows


def report_text(summary):
    context = SimpleNamespace(
        settings=SimpleNamespace(name="tiny", path=Path("block.toml")),
        changes=ChangeList("tiny", 1000), clocks=[], figures={"timing": summary}, leftovers=[])
    return report.text(report.build(context, "trefoil finish block.toml"))


# reference manual, Report: report.txt shows the ledger with a row for each scene
def test_report_text_gives_the_ledger_table(ledger_runs):
    summary = ledger_runs["failing"]["summary"]
    entry = summary["ledger"]["func/slow"]
    rows = ledger_table(report_text(summary))
    assert set(rows) == {"func/slow"}
    row = rows["func/slow"]
    for column in ("start tns", "budget", "spent antenna", "spent vias", "cost", "within"):
        assert column in row, (column, row)
    assert float(row["start tns"]) == pytest.approx(entry["start_tns"], abs=EPSILON)
    assert float(row["spent antenna"]) == pytest.approx(entry["spent"]["antenna"], abs=EPSILON)
    assert float(row["spent vias"]) == pytest.approx(entry["spent"]["vias"], abs=EPSILON)
    assert float(row["cost"]) == pytest.approx(entry["cost"], abs=EPSILON)
    assert row["within"] == "no"


# the antenna stage on the one-input case, whose only repair is a diode that costs the
# input's path about 44 ps

@pytest.fixture(scope="module")
def antenna_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("policy_case") / "case"
    folder.mkdir()
    error = policy_case.build_antenna_case(folder)
    if error:
        pytest.fail("the case did not build:\n" + error)
    policy_case.write_antenna_settings(folder)
    measured = openroad_result("judge_probe.py", folder / "block.toml", cwd=folder)
    return folder, measured["start"]["scenes"]["func/slow"]["start"]["setup_wns"]


def finish(folder):
    need_tool("openroad")
    need_tool("klayout")
    return subprocess.Popen([str(ROOT / "bin" / "trefoil"), "finish", "block.toml", "--stages",
                             "antenna"], cwd=folder, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, errors="replace",
                            env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))


@pytest.fixture(scope="module")
def antenna_runs(antenna_case, tmp_path_factory):
    """The input's path failing by 50 ps with the default budget, and passing by 10 ps."""
    built, slack = antenna_case
    runs = {}
    for name, start_slack in (("failing", -0.050), ("passing", 0.010)):
        folder = tmp_path_factory.mktemp(f"policy_{name}") / "case"
        shutil.copytree(built, folder)
        policy_case.write_antenna_settings(folder, policy_case.DEFAULT_DELAY + slack - start_slack)
        runs[name] = (folder, finish(folder))
    found = {}
    for name, (folder, process) in runs.items():
        log, _ = process.communicate(timeout=600)
        result = folder / "out" / "report.json"
        if not result.is_file():
            pytest.fail(f"finish wrote no report ({name}), exit {process.returncode}:\n"
                        + "\n".join(log.splitlines()[-30:]))
        found[name] = {"report": json.loads(result.read_text()),
                       "text": (folder / "out" / "report.txt").read_text(),
                       "records": records_of(folder / "out" / "changes.jsonl")}
    return found


def start_slack(run):
    return run["report"]["timing"]["scenes"]["func/slow"]["start"]["setup_wns"]


def test_antenna_case_starts_where_it_is_set(antenna_runs):
    assert start_slack(antenna_runs["failing"]) == pytest.approx(-0.050, abs=0.002)
    assert start_slack(antenna_runs["passing"]) == pytest.approx(0.010, abs=0.002)
    start = antenna_runs["failing"]["report"]["antenna"]["start"]["openroad"]
    assert start["nets"] == 1


# Timing policy: the ledger refuses no ranked candidate of the antenna stage
def test_cost_on_a_failing_path_does_not_refuse_the_repair(antenna_runs):
    run = antenna_runs["failing"]
    left = [item for item in run["report"]["leftovers"] if item["stage"] == "antenna"]
    assert left == []
    assert run["report"]["antenna"]["end"]["openroad"]["violations"] == 0
    applied = [r for r in run["records"] if r["kind"] == "diode" and r["status"] == "applied"]
    assert len(applied) == 1


# Timing policy, Measuring a candidate: the record keeps tns, -c(s) to 6 decimals
def test_applied_diode_keeps_its_setup_cost_as_tns(antenna_runs):
    applied = [r for r in antenna_runs["failing"]["records"]
               if r["kind"] == "diode" and r["status"] == "applied"]
    assert applied, "no diode was applied"
    tns = applied[0]["timing"]["func/slow"].get("tns")
    assert tns is not None, applied[0]["timing"]
    assert tns < -0.010
    assert tns == round(tns, 6)


# Timing policy, Report: the stage's spend is timing.ledger.SCENE.spent.antenna
def test_antenna_spend_is_in_the_ledger_and_the_policy_figures(antenna_runs):
    run = antenna_runs["failing"]["report"]
    points = run["timing"]["scenes"]["func/slow"]
    entry = run["timing"]["ledger"]["func/slow"]
    spent = entry.get("spent", {}).get("antenna")
    assert spent == pytest.approx(round(points["start"]["setup_tns"] -
                                        points["antenna"]["setup_tns"], 6), abs=EPSILON)
    assert spent > 0.010
    assert entry.get("within") is False
    policy = run["antenna"].get("policy") or {}
    assert policy.get("scenes", {}).get("func/slow", {}).get("spent") == pytest.approx(
        spent, abs=EPSILON)


# reference manual, Report: report.txt has the spent antenna column
def test_report_text_gives_the_antenna_spend(antenna_runs):
    run = antenna_runs["failing"]
    rows = ledger_table(run["text"])
    spent = run["report"]["timing"]["ledger"]["func/slow"]["spent"]["antenna"]
    assert float(rows["func/slow"]["spent antenna"]) == pytest.approx(spent, abs=EPSILON)


# Timing policy, Effects: a candidate that makes a passing endpoint fail is refused
def test_diode_that_fails_a_passing_endpoint_is_refused(antenna_runs):
    run = antenna_runs["passing"]
    applied = [r for r in run["records"] if r["kind"] == "diode" and r["status"] == "applied"]
    assert applied == []
    left = [item for item in run["report"]["leftovers"] if item["stage"] == "antenna"]
    assert [item["blocker"] for item in left] == ["timing"]
    for word in ("func/slow", "r_in_0/D", "setup"):
        assert word in left[0]["detail"], left[0]["detail"]
    assert run["report"]["timing"]["scenes"]["func/slow"]["antenna"]["setup_wns"] >= 0


# Timing policy, Figures: refused_break counts a member refused for breaking an endpoint
def test_refused_diode_is_counted_in_the_policy_figures(antenna_runs):
    policy = antenna_runs["passing"]["report"]["antenna"].get("policy") or {}
    assert policy.get("refused_break", 0) >= 1, policy
    assert policy.get("scenes", {}).get("func/slow", {}).get("spent") == 0


# the ranked case: mid's path fails setup by 30 ps and mid violates on its Metal2 drop; its
# layer jump and its high reroute both gain (no filler lies near, so no diode is tried)

# a start slack within timing.screen_margin_ns, so that mid is ranked on a start that passes
SCREENED = 0.100


@pytest.fixture(scope="module")
def ranked_runs(tmp_path_factory):
    root = tmp_path_factory.mktemp("policy_ranked")
    plain = policy_case.write_ranked_block(root / "plain")
    slack = openroad_result("judge_probe.py", plain, cwd=root)["start"]["scenes"]["func/slow"][
        "start"]["setup_wns"]
    found = {}
    for name, start_slack in (("failing", -FAILING_BY), ("passing", SCREENED)):
        folder = root / name
        policy_case.write_ranked_block(folder, 0.2 + slack - start_slack)
        found[name] = openroad_result("policy_stage.py", folder / "block.toml",
                                      folder / "changes.jsonl", cwd=folder)
        found[name]["records"] = records_of(folder / "changes.jsonl")
    return found


def picoseconds(value_ns):
    """Whole femtoseconds, then whole picoseconds away from zero."""
    femtoseconds = round(value_ns * 1e6)
    return int(math.copysign(math.ceil(abs(femtoseconds) / 1000), femtoseconds))


def candidate(record):
    objects = record["objects"]
    return record["kind"], objects.get("min_layer"), objects.get("max_layer")


def test_ranked_case_fails_setup_and_its_net_is_ranked(ranked_runs):
    ranked_run = ranked_runs["failing"]
    assert ranked_run["start"]["scenes"]["func/slow"]["start"]["setup_wns"] == pytest.approx(
        -FAILING_BY, abs=0.002)
    trials = [r for r in ranked_run["records"] if r["reason"] == "trial"]
    assert len(trials) >= 2, [(r["id"], r["status"], r["reason"]) for r in ranked_run["records"]]


# Timing policy, Measuring a candidate: every measured record keeps tns to 6 decimals
def test_every_trial_keeps_its_setup_cost_as_tns(ranked_runs):
    ranked_run = ranked_runs["failing"]
    for record in ranked_run["records"]:
        if record["reason"] == "trial":
            tns = record["timing"]["func/slow"].get("tns")
            assert tns is not None, (record["id"], record["timing"])
            assert tns == round(tns, 6)


# Timing policy, Ranking: costs in whole picoseconds away from zero, worst scene and sum over
# the scenes that fail at the start, list place last. The case has one scene, no protected
# endpoint within its margin, no failing hold endpoint, and candidates that gain, so
# overrun, intrusion, hold cost and near-margin loss are 0 and the key is decided by the
# setup cost and the list place. This rule is tested through the stage's choice because the
# specification names no function for the key.
def test_ranked_net_takes_the_trial_of_least_key(ranked_runs):
    records = [r for r in ranked_runs["failing"]["records"] if r["objects"].get("net") == "mid"]
    trials = [r for r in records if r["reason"] == "trial"]
    for record in trials:
        assert "tns" in record["timing"]["func/slow"], record["timing"]
    keys = []
    for place, record in enumerate(trials):
        cost = -record["timing"]["func/slow"]["tns"]
        keys.append(((0, 0, 0, picoseconds(cost), picoseconds(cost), 0, place), record))
    best = min(keys, key=lambda item: item[0])[1]
    chosen = [r for r in records if r["reason"] != "trial"]
    assert chosen, "no candidate was applied"
    assert candidate(chosen[0]) == candidate(best), [(key, candidate(r)) for key, r in keys]


# Timing policy, Ranking: where no scene fails setup, elements 1, 4 and 5 are 0, a gain
# counts as no near-margin loss, and the earlier candidate is taken
def test_start_that_passes_takes_the_earlier_of_two_gains(ranked_runs):
    run = ranked_runs["passing"]
    assert run["start"]["scenes"]["func/slow"]["start"]["setup_wns"] == pytest.approx(
        SCREENED, abs=0.002)
    records = [r for r in run["records"] if r["objects"].get("net") == "mid"]
    trials = [r for r in records if r["reason"] == "trial"]
    assert len(trials) >= 2, [(r["id"], r["status"], r["reason"]) for r in records]
    assert all(r["timing"]["func/slow"]["setup"] > 0 for r in trials), "a trial did not gain"
    chosen = [r for r in records if r["reason"] != "trial"]
    assert chosen and candidate(chosen[0]) == candidate(trials[0])


# Timing policy, Ledger: on a start that passes the stage's spend is exactly 0
def test_ranked_repair_on_a_start_that_passes_spends_nothing(ranked_runs):
    entry = ranked_runs["passing"]["summary"]["ledger"]["func/slow"]
    assert entry.get("spent") == {"antenna": 0} and entry.get("cost") == 0, entry


# Timing policy, Figures: the stage's policy figures
def test_policy_figures_have_every_key(antenna_runs):
    policy = antenna_runs["failing"]["report"]["antenna"].get("policy") or {}
    keys = {"measured", "probes", "refused_break", "refused_reference", "split_joint",
            "promoted", "swapped", "retried", "intruding", "hold_costing", "scenes"}
    assert not keys - set(policy), sorted(keys - set(policy))
    scene = policy["scenes"]["func/slow"]
    assert {"spent", "limits_lowered"} <= set(scene), scene
    assert scene["spent"] == round(scene["spent"], 6)
