import pytest

import settings
import tiny_block
from conftest import openroad_result

# a diode on net mid costs the path in -> u1 -> mid -> u2 -> out about 10 ps of setup slack
MARGIN = 0.02


def case(root, name, output_delay, budget=None):
    folder = root / name
    tiny_block.write(folder, "fillers")
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace(
        "set_output_delay 0.2", f"set_output_delay {output_delay:.6f}"))
    data = tiny_block.settings_data()
    if budget is not None:
        data["timing"] = {"tns_budget_ns": {"func/slow": budget}}
    settings.write(folder, data)
    return folder


def start_wns(result):
    return result["start"]["scenes"]["func/slow"]["start"]["setup_wns"]


@pytest.fixture(scope="module")
def judged(tmp_path_factory):
    root = tmp_path_factory.mktemp("judge")
    target = root / "target"
    tiny_block.write_settings(target, "diode")
    plain = case(root, "plain", 0.2)
    changes = root / "diode.jsonl"
    openroad_result("antenna_records.py", plain / "block.toml", target / "block.toml", "diode",
                    changes, cwd=root)
    found = {"plain": openroad_result("judge_probe.py", plain / "block.toml", "--changes",
                                      changes, "--stage-end", "antenna", cwd=root)}
    slack = start_wns(found["plain"])
    for name, wanted, budget in (("protected", MARGIN + 0.004, None),
                                 ("failing", -0.030, None),
                                 ("failing_with_budget", -0.030, 1.0)):
        folder = case(root, name, 0.2 + slack - wanted, budget)
        found[name] = openroad_result("judge_probe.py", folder / "block.toml", "--changes",
                                      changes, "--stage-end", "antenna", cwd=root)
        found[name]["wanted"] = wanted
    return found


def test_start_slack_is_where_the_case_puts_it(judged):
    for name in ("protected", "failing", "failing_with_budget"):
        assert start_wns(judged[name]) == pytest.approx(judged[name]["wanted"], abs=0.002), name


def test_change_far_from_the_margin_is_accepted(judged):
    verdict = judged["plain"]["verdicts"]["A000001"]
    assert verdict["ok"], verdict
    assert verdict["deltas"]["func/slow"]["setup"] < -0.004
    assert judged["plain"]["stage_end"] == {"new_failures": [], "outside_ledger": [],
                                            "suspects": []}


def test_change_that_breaks_the_protection_margin_is_refused(judged):
    verdict = judged["protected"]["verdicts"]["A000001"]
    assert not verdict["ok"], verdict
    assert verdict["reason"]


def test_tns_cost_on_a_failing_path_stays_inside_the_ledger(judged):
    result = judged["failing"]
    verdict = result["verdicts"]["A000001"]
    end = result["stage_end"]
    refused_at_once = not verdict["ok"]
    named_at_stage_end = bool(end["outside_ledger"]) and "A000001" in end["suspects"]
    assert refused_at_once or named_at_stage_end, (verdict, end)


def test_tns_cost_within_the_budget_is_allowed(judged):
    result = judged["failing_with_budget"]
    assert result["verdicts"]["A000001"]["ok"], result["verdicts"]
    assert result["stage_end"]["outside_ledger"] == []
    assert result["stage_end"]["suspects"] == []


# a diode on the flop's clock net delays its capture clock by about 12 ps

def flop_case(root, name, hold_delay):
    folder = root / name
    tiny_block.write(folder, "flop")
    (folder / "tiny.sdc").write_text(tiny_block.SDC_FLOP.replace("HOLD_DELAY", f"{hold_delay:.6f}"))
    data = tiny_block.settings_data()
    settings.write(folder, data)
    return folder


@pytest.fixture(scope="module")
def clock_branch(tmp_path_factory):
    root = tmp_path_factory.mktemp("clock_branch")
    target = root / "target"
    tiny_block.write_settings(target, "flop_diode")
    loose = flop_case(root, "loose", 0.1)
    changes = root / "diode.jsonl"
    openroad_result("antenna_records.py", loose / "block.toml", target / "block.toml", "diode",
                    changes, "--net", "clk", "--pin", "u3/CLK", cwd=root)
    measured = openroad_result("judge_probe.py", loose / "block.toml", cwd=root)
    hold = measured["start"]["scenes"]["func/slow"]["start"]["hold_wns"]
    tight = flop_case(root, "tight", 0.1 + (MARGIN + 0.004) - hold)
    return {mode: openroad_result("judge_probe.py", tight / "block.toml", "--changes", changes,
                                  "--stage-end", "antenna", *extra, cwd=root)
            for mode, extra in (("timed", ()), ("untimed", ("--untimed",)))}


def test_swap_on_a_capture_clock_branch_is_judged_by_hold(clock_branch):
    result = clock_branch["timed"]
    assert result["start"]["scenes"]["func/slow"]["start"]["hold_wns"] == pytest.approx(
        MARGIN + 0.004, abs=0.002)
    verdict = result["verdicts"]["A000001"]
    assert verdict["deltas"]["func/slow"]["hold"] < -0.004
    assert not verdict["ok"], verdict
    assert "hold" in verdict["reason"]


def test_antenna_stage_end_keeps_a_margin_intrusion_and_lowers_the_limit(clock_branch):
    # the antenna stage's end names only endpoints below 0, and the hold endpoint that the
    # clock diode took into its margin keeps the slack it has as its limit
    result = clock_branch["untimed"]
    end = result["stage_end"]
    assert [item for item in end["new_failures"] if item["endpoint"] == "u3/D"] == []
    assert end["suspects"] == []
    assert result["limits_lowered"]["func/slow"] >= 1
