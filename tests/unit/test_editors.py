import importlib

import pytest

from trefoil.errors import Rejected
from trefoil.records import ChangeRecord, KINDS
from trefoil.stages import base


@pytest.fixture(scope="module")
def editors():
    for stage in ("antenna", "vias", "fill"):
        importlib.import_module(f"trefoil.stages.{stage}")
    return base.EDITORS


def test_every_kind_the_stages_make_has_an_editor(editors):
    assert {"via_swap", "diode", "layer_jump", "reroute", "fill"} <= set(editors)
    assert set(editors) <= set(KINDS)


def test_via_redraw_has_no_editor_and_is_rejected_on_replay(editors):
    record = ChangeRecord(id="V000001", stage="vias", kind="via_redraw", objects={"net": "a"},
                          expect={}, after={})
    assert "via_redraw" not in editors
    with pytest.raises(Rejected) as caught:
        base.apply_record(None, record)
    assert "via_redraw" in caught.value.reason


def test_undo_takes_the_dependents_first(monkeypatch):
    from trefoil.records import ChangeList

    order = []

    class Logged(base.Editor):
        def undo(self, context, record):
            order.append(record.id)

    for kind in ("reroute", "via_swap", "fill"):
        monkeypatch.setitem(base.EDITORS, kind, Logged())
    changes = ChangeList("tiny", 1000)
    reroute = changes.add(ChangeRecord(id="A000001", stage="antenna", kind="reroute",
                                       objects={}, expect={}, after={}, nets=["p", "q"]))
    cut = changes.add(ChangeRecord(id="V000001", stage="vias", kind="via_swap", objects={},
                                   expect={}, after={}, depends_on=["A000001"]))
    fill = changes.add(ChangeRecord(id="F000001", stage="fill", kind="fill", objects={},
                                    expect={}, after={}, depends_on=["V000001"]))
    context = type("Context", (), {"changes": changes})()
    base.undo_record(context, reroute)
    assert order == ["F000001", "V000001", "A000001"]
    assert [r.status for r in (reroute, cut, fill)] == ["undone"] * 3
    assert cut.reason and fill.reason
