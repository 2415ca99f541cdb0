import sys
import types
from types import SimpleNamespace

import pytest

from trefoil.context import Context
from trefoil.errors import CheckFailed
from trefoil.records import ChangeList, ChangeRecord
from trefoil.stages import base, closing
from trefoil.timing.interface import StageTiming


class Editors:
    """Stand-in editors that log every undo."""

    def __init__(self):
        self.undone = []

    def editor(self):
        log = self.undone

        class Undo(base.Editor):
            def apply(self, context, record):
                pass

            def undo(self, context, record):
                log.append(record.id)
        return Undo()


class Judge:
    """Stage-end answers in a fixed order; the last one repeats."""

    def __init__(self, answers):
        self.answers = list(answers)
        self.calls = []
        self.forgotten = []

    def stage_end(self, stage):
        self.calls.append(("stage_end", stage))
        answer = self.answers.pop(0) if len(self.answers) > 1 else self.answers[0]
        return answer(self) if callable(answer) else answer

    def forget(self, records):
        self.forgotten += [r.id for r in records]


def clean(suspects=()):
    return StageTiming(scenes={}, new_failures=[], outside_ledger=[], suspects=list(suspects))


def make_context(judge):
    changes = ChangeList("tiny", 1000)
    for stage, kind, depends in (("antenna", "reroute", []), ("vias", "via_swap", ["A000001"]),
                                 ("fill", "fill", ["V000001"]), ("vias", "via_swap", [])):
        changes.add(ChangeRecord(id=changes.new_id(stage), stage=stage, kind=kind,
                                 objects={"layer": "Metal2"}, expect={},
                                 after={"rects": [[0, 0, 1000, 1000]]}, depends_on=depends))
    settings = SimpleNamespace(name="tiny", drc_deck=None, antenna_deck=None)
    return Context(settings=settings, rules=None, design=None, db=None, block=None,
                   changes=changes, timing=judge, dont_touch=set())


@pytest.fixture
def editors(monkeypatch):
    stand_in = Editors()
    for kind in ("reroute", "via_swap", "fill"):
        monkeypatch.setitem(base.EDITORS, kind, stand_in.editor())
    return stand_in


@pytest.fixture
def checks(monkeypatch):
    """Deck markers and stage antenna checks that log their calls."""
    log = SimpleNamespace(events=[], markers=[[]], edits={})

    def markers(context, start_layouts):
        log.events.append("drc")
        return log.markers.pop(0) if len(log.markers) > 1 else log.markers[0]
    monkeypatch.setattr(closing, "deck_markers", markers)

    for name in ("antenna", "vias", "fill"):
        module = types.ModuleType(f"trefoil.stages.{name}")

        def closing_pass(context, name=name):
            log.events.append(f"check:{name}")
            edit = log.edits.pop(name, None)
            if not edit:
                return []
            record = context.changes.by_id[edit]
            base.undo_record(context, record)
            return [record]
        module.closing_pass = closing_pass
        module.run = module.census = lambda context: {}
        monkeypatch.setitem(sys.modules, f"trefoil.stages.{name}", module)
        monkeypatch.setattr(sys.modules["trefoil.stages"], name, module, raising=False)
    return log


def test_clean_block_closes_in_one_pass(editors, checks):
    judge = Judge([clean()])
    context = make_context(judge)
    assert closing.run(context, ["antenna", "vias", "fill"]) is True
    assert judge.calls == [("stage_end", "closing")]
    assert checks.events.count("drc") == 1
    assert editors.undone == []


def test_suspect_is_undone_with_its_dependents_and_timed_again(editors, checks):
    context = make_context(None)
    reroute = context.changes.by_id["A000001"]
    judge = Judge([clean([reroute]), clean()])
    context.timing = judge
    assert closing.run(context, ["antenna", "vias", "fill"]) is True
    assert editors.undone == ["F000001", "V000001", "A000001"]
    assert {r.id: r.status for r in context.changes.records} == {
        "A000001": "undone", "V000001": "undone", "F000001": "undone", "V000002": "applied"}
    assert reroute.reason
    assert len(judge.calls) == 2
    assert set(judge.forgotten) == {"A000001", "V000001", "F000001"}


def test_late_edit_repeats_timing_drc_and_antenna_checks(editors, checks):
    context = make_context(None)
    judge = Judge([clean([context.changes.by_id["V000002"]]), clean()])
    context.timing = judge
    assert closing.run(context, ["antenna", "vias", "fill"]) is True
    assert len(judge.calls) == 2
    assert checks.events.count("drc") == 2
    assert checks.events.count("check:antenna") == 2
    assert checks.events.index("check:antenna") < checks.events.index("drc", 1)


def test_edit_of_the_drc_step_is_timed_again(editors, checks):
    from trefoil.drc import Marker

    context = make_context(None)
    judge = Judge([clean()])
    context.timing = judge
    marker = Marker("M2.b", (0, 0, 100, 100), records=[context.changes.by_id["V000002"]])
    checks.markers = [[marker], []]
    assert closing.run(context, ["vias"]) is True
    assert editors.undone == ["V000002"]
    assert len(judge.calls) == 2
    assert checks.events.count("drc") == 2


def test_edit_of_the_antenna_check_is_timed_again(editors, checks):
    context = make_context(None)
    judge = Judge([clean()])
    context.timing = judge
    checks.edits["antenna"] = "V000002"
    closing.run(context, ["antenna", "vias"])
    assert editors.undone == ["V000002"]
    last_edit = checks.events.index("check:antenna")
    assert len(judge.calls) == 2, "no timing after the antenna check's edit"
    assert "drc" in checks.events[last_edit:]


def test_closing_ends_only_after_a_pass_without_edits(editors, checks):
    context = make_context(None)
    records = context.changes.by_id
    judge = Judge([clean([records["V000002"]]), clean([records["F000001"]]), clean()])
    context.timing = judge
    assert closing.run(context, ["vias", "fill"]) is True
    assert len(judge.calls) == 3


def test_new_failure_left_at_the_end_fails_the_run(editors, checks):
    failing = StageTiming(scenes={}, new_failures=[{"scene": "func/slow", "endpoint": "r/D"}],
                          outside_ledger=[], suspects=[])
    context = make_context(Judge([failing]))
    assert closing.run(context, ["vias"]) is False


def test_scene_outside_its_ledger_fails_the_run(editors, checks):
    outside = StageTiming(scenes={}, new_failures=[], outside_ledger=["func/slow"], suspects=[])
    context = make_context(Judge([outside]))
    assert closing.run(context, ["vias"]) is False


def test_closing_without_a_drc_deck_does_not_pass(editors, monkeypatch):
    context = make_context(Judge([clean()]))
    for name in ("antenna", "vias", "fill"):
        monkeypatch.setitem(sys.modules, f"trefoil.stages.{name}", types.ModuleType(name))
    try:
        verdict = closing.run(context, ["antenna", "vias", "fill"])
    except CheckFailed:
        return
    assert verdict is False, "closing passed without running the DRC deck"
