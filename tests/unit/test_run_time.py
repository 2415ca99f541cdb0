import re
from pathlib import Path
from types import SimpleNamespace

import pytest

from trefoil import report, routing
from trefoil.context import StageClock
from trefoil.errors import CheckFailed
from trefoil.stages import vias


class Checker:
    """Answers check_antennas as OpenROAD does: the count, and a report of the failing nets."""

    def __init__(self, failing, counted=None):
        self.failing = failing
        self.counted = len(failing) if counted is None else counted
        self.commands = []

    def evalTclString(self, command):
        self.commands.append(command)
        if match := re.search(r"-net \{(\S+)\}", command):
            return "1" if match[1] in self.failing else "0"
        if match := re.search(r"-report_file (\S+)", command):
            text = "".join(f"Net: {name}\n  Pin:   u1/A (sg13g2_inv_1)\n\n" for name in self.failing)
            Path(match[1]).write_text(text)
            return str(self.counted)
        return ""


def checked(tmp_path, design, nets):
    context = SimpleNamespace(design=design, settings=SimpleNamespace(output=tmp_path))
    return vias.antenna_failures(context, nets)


def test_many_nets_are_checked_in_one_run_on_the_whole_block(tmp_path):
    nets = {f"n{number}" for number in range(vias.NETS_CHECKED_ONE_BY_ONE + 1)}
    design = Checker(["n3", "n7", "other[2]"])
    assert checked(tmp_path, design, nets) == {"n3", "n7"}
    assert len([c for c in design.commands if c.startswith("check_antennas")]) == 1


def test_few_nets_are_checked_one_by_one(tmp_path):
    design = Checker(["n3", "other"])
    assert checked(tmp_path, design, {"n1", "n3"}) == {"n3"}
    assert len(design.commands) == 2


def test_a_report_that_disagrees_with_the_count_fails(tmp_path):
    nets = {f"n{number}" for number in range(vias.NETS_CHECKED_ONE_BY_ONE + 1)}
    with pytest.raises(CheckFailed):
        checked(tmp_path, Checker(["n3"], counted=2), nets)


LOG = """[INFO DRT-0194] Start detail routing.
[INFO DRT-0195] Start 0th optimization iteration.
    Completing 100% with 1430 violations.
[INFO DRT-0199]   Number of violations = 1430.
[INFO DRT-0267] cpu time = 00:07:01, elapsed time = 00:01:08, memory = 2962.50 (MB), peak = 3430.00 (MB)
[INFO DRT-0195] Start 3rd guides tiles iteration.
[INFO DRT-0199]   Number of violations = 0.
[INFO DRT-0267] cpu time = 00:44:03, elapsed time = 00:44:16, memory = 3288.02 (MB), peak = 7550.35 (MB)
[INFO DRT-0198] Complete detail routing.
[INFO DRT-0267] cpu time = 00:58:11, elapsed time = 00:46:33, memory = 3288.08 (MB), peak = 7550.35 (MB)
"""


def test_router_iterations_are_read_from_its_log(tmp_path):
    path = tmp_path / "batch004.log"
    path.write_text(LOG)
    assert routing.iterations(path) == [[0, "optimization", 68, 421],
                                        [3, "guides tiles", 2656, 2643]]


def test_long_guides_are_cut_every_few_gcells():
    lines = list(range(0, 100001, 7200))
    assert routing.cut_points(lines, 0, 7200, 7) == [0, 7200]
    assert routing.cut_points(lines, 0, 72000, 7) == [0, 50400, 72000]
    assert routing.cut_points(lines, 7200, 72000, 0) == [7200, 72000]


def run_context(calls):
    clocks = []
    for name, seconds, reroute in (("antenna", 1700.0, 1200.0), ("vias", 300.0, 0.0),
                                   ("closing", 100.0, 0.0)):
        clock = StageClock(name)
        clock.seconds, clock.reroute_seconds = seconds, reroute
        clocks.append(clock)
    return SimpleNamespace(
        settings=SimpleNamespace(name="tiny", path=Path("block.toml"), threads=4,
                                 time_limit_minutes=40.0),
        changes=SimpleNamespace(records=[]), clocks=clocks, leftovers=[],
        figures={"router": calls})


CALLS = [{"stage": "antenna", "call": "batch001", "seconds": 200.0, "nets": 80,
          "slowest_iteration": "0 optimization", "slowest_seconds": 70},
         {"stage": "antenna", "call": "batch002", "seconds": 1000.0, "nets": 60,
          "slowest_iteration": "3 guides tiles", "slowest_seconds": 900}]


def test_run_time_gives_the_pass_and_the_router_by_stage():
    built = report.build(run_context(CALLS), "trefoil finish block.toml")
    part = built["run_time"]
    assert part["pass_seconds"] == pytest.approx(900.0)
    assert part["router_seconds"] == pytest.approx(1200.0)
    assert part["router_calls"] == 2
    assert part["within_limit"] is True
    antenna = part["by_stage"]["antenna"]
    assert (antenna["router_calls"], antenna["slowest_call"], antenna["slowest_iteration"]) == (
        2, "batch002", "3 guides tiles")
    assert part["by_stage"]["vias"]["router_calls"] == 0
    lines = report.text(built).splitlines()
    assert "Run time" in lines
    row = next(line.split() for line in lines if line.startswith("antenna") and "batch002" in line)
    assert row[:5] == ["antenna", "500.0", "2", "1200.0", "batch002"]


def test_a_pass_over_its_limit_says_so():
    context = run_context([])
    context.clocks[1].seconds = 3000.0
    built = report.build(context, "trefoil finish block.toml")
    assert built["run_time"]["within_limit"] is False
    assert "over its limit of 40 min" in report.text(built)


def test_covered_area_counts_whole_squares_only():
    import klayout.db as kdb

    from trefoil import drc

    chip = kdb.Box(0, 0, 10000, 5000)
    assert drc.covered_area([(0, 0, 4000, 5000)], chip, 1000) == 4000 * 5000
    assert drc.covered_area([(0, 0, 4000, 5000), (2000, 0, 6000, 5000)], chip, 1000) == 6000 * 5000
    assert drc.covered_area([(500, 500, 1999, 1999)], chip, 1000) == 0
    assert drc.covered_area([(-3000, -3000, 1500, 20000)], chip, 1000) == 1000 * 5000

