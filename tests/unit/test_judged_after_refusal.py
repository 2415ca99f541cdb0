import pytest

import routable_block
import tiny_block
from conftest import openroad_result


def start_wns(result):
    return result["start"]["scenes"]["func/slow"]["start"]["setup_wns"]


def block(folder, output_delay):
    routable_block.write_settings(folder)
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace(
        "set_output_delay 0.2", f"set_output_delay {output_delay:.6f}"))
    return folder / "block.toml"


@pytest.fixture(scope="module")
def judged(tmp_path_factory):
    """mid's detour at y = 25 um as a reroute of the via stage, timed on a block whose
    output out passes by half the detour's setup cost."""
    root = tmp_path_factory.mktemp("judged_after_refusal")
    routable_block.write_settings(root / "target", "detour")
    loose = block(root / "loose", 0.2)
    changes = root / "detour.jsonl"
    openroad_result("antenna_records.py", loose, root / "target" / "block.toml", "reroute",
                    changes, cwd=root)
    measured = openroad_result("judged_after_refusal.py", loose, changes, "--alone", cwd=root)
    cost = -measured["verdicts"]["V000002"]["deltas"]["func/slow"]["setup"]
    wanted = cost / 2
    tight = block(root / "tight", 0.2 + start_wns(measured) - wanted)
    found = {mode: openroad_result("judged_after_refusal.py", tight, changes, *extra, cwd=root)
             for mode, extra in (("in_turn", ()), ("alone", ("--alone",)))}
    found.update(cost=cost, wanted=wanted)
    return found


def test_detour_alone_fails_the_output_on_a_fresh_judge(judged):
    assert judged["cost"] > 0.010
    result = judged["alone"]
    assert start_wns(result) == pytest.approx(judged["wanted"], abs=0.002)
    verdict = result["verdicts"]["V000002"]
    assert verdict["deltas"]["func/slow"]["setup"] < -0.010
    assert not verdict["ok"], verdict


def test_judge_in_the_via_stage_sequence_times_the_batch_after_a_refusal_in_full(judged):
    # batch 1's detour is refused and undone by its editor, then batch 2 puts it back
    verdicts = judged["in_turn"]["verdicts"]
    assert not verdicts["V000001"]["ok"], verdicts["V000001"]
    second = verdicts["V000002"]
    assert second["deltas"]["func/slow"]["setup"] < -0.010, second
    assert not second["ok"], second
