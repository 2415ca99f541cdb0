import logging
from types import SimpleNamespace

import numpy as np
import pytest

from trefoil import netcheck, shapes
from trefoil.errors import Rejected

# Metal2 as a two-step table: 210 up to a width of 400, 240 beyond with a run over 1000
WIDE = 400
LONG = 1000


class Table:
    largest = 240

    def lookup(self, width, run):
        return np.where((width > WIDE) & (run > LONG), 240, 210)


class Block:
    def findNet(self, name):
        return None


def make_check(*placed):
    """A net check over an index that holds placed (layer, box, kind, owner name)."""
    index = shapes.ShapeIndex(None, (0, 0, 100000, 100000))
    for layer, box, kind, owner in placed:
        owner_kind, name = owner.split(" ", 1)
        index.add(layer, [box], index.owners.get(owner_kind, name), kind)
    check = netcheck.NetCheck.__new__(netcheck.NetCheck)
    check.context = SimpleNamespace(block=Block(), log=logging.getLogger("test"))
    check.index = index
    check.tables = {"Metal2": Table()}
    check.cuts = {"Via2": (220, "V2.b")}
    return check


RECORD = SimpleNamespace(id="A000001")
OTHER_WIRE = ("Metal2", (1000, 1000, 9000, 1200), shapes.WIRE, "net other")
OWN_WIRE = ("Metal2", (1000, 3000, 9000, 3200), shapes.WIRE, "net mine")


def outcome(check, rows, nets=("mine",), instances=(), kinds=netcheck.METAL_KINDS):
    try:
        check.screen(RECORD, rows, list(nets), list(instances), kinds)
    except Rejected as error:
        return error.reason
    return "applied"


CASES = {
    "crossing wire": ([("Metal2", 4000, 0, 4200, 5000)], "illegal: metal short"),
    "touching wire": ([("Metal2", 4000, 1200, 4200, 5000)], "illegal: metal short"),
    "parallel wire too close": ([("Metal2", 1000, 1300, 9000, 1500)], "illegal: metal spacing"),
    "parallel wire at spacing": ([("Metal2", 1000, 1410, 9000, 1610)], "applied"),
    "corner within spacing": ([("Metal2", 9100, 1300, 9300, 1500)], "illegal: metal spacing"),
    "corner beyond spacing": ([("Metal2", 9160, 1360, 9360, 1560)], "applied"),
    "own net's wire": ([("Metal2", 1000, 3000, 9000, 3200)], "applied"),
    "other layer": ([("Metal3", 4000, 0, 4200, 5000)], "applied"),
    "short before spacing": ([("Metal2", 1000, 1300, 9000, 1500), ("Metal2", 4000, 0, 4200, 1100)],
                             "illegal: metal short"),
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_written_shapes_against_other_nets(name):
    rows, expected = CASES[name]
    assert outcome(make_check(OTHER_WIRE, OWN_WIRE), rows) == expected


def test_wide_metal_needs_the_wide_spacing():
    wide = ("Metal2", (1000, 1000, 9000, 1600), shapes.WIRE, "net wide")
    check = make_check(wide)
    assert outcome(check, [("Metal2", 1000, 1820, 9000, 2020)]) == "illegal: metal spacing"
    assert outcome(check, [("Metal2", 1000, 1840, 9000, 2040)]) == "applied"
    assert outcome(check, [("Metal2", 8900, 1820, 9700, 2020)]) == "applied"


def test_the_records_own_instance_and_nets_are_no_fault():
    pin = ("Metal2", (4000, 2000, 4300, 2400), shapes.OBS, "instance trefoil_diode_A000001")
    check = make_check(pin, OTHER_WIRE)
    rows = [("Metal2", 4100, 2100, 4200, 5000)]
    assert outcome(check, rows) == "illegal: metal short"
    assert outcome(check, rows, instances=["trefoil_diode_A000001"]) == "applied"
    assert outcome(check, [("Metal2", 5000, 0, 5200, 5000)], nets=["mine", "other"]) == "applied"


def test_spacing_counts_against_routed_shapes_only():
    rail = ("Metal2", (1000, 1000, 9000, 1600), shapes.SPECIAL, "net VDD")
    pin = ("Metal2", (1000, 3000, 1300, 3400), shapes.PIN, "net other")
    check = make_check(rail, pin)
    assert outcome(check, [("Metal2", 1000, 1700, 9000, 1900)]) == "applied"
    assert outcome(check, [("Metal2", 1400, 3000, 1600, 3400)]) == "applied"
    assert outcome(check, [("Metal2", 1000, 1500, 9000, 1700)]) == "illegal: metal short"


def test_routed_kinds_leave_pins_out():
    pin = ("Metal2", (4000, 2000, 4300, 2400), shapes.PIN, "net other")
    check = make_check(pin)
    rows = [("Metal2", 4100, 2100, 4200, 5000)]
    assert outcome(check, rows) == "illegal: metal short"
    assert outcome(check, rows, kinds=netcheck.ROUTED_KINDS) == "applied"


def test_cuts_are_held_to_the_cut_spacing():
    cut = ("Via2", (5000, 5000, 5190, 5190), shapes.VIA, "net other")
    check = make_check(cut)
    assert outcome(check, [("Via2", 5100, 5100, 5290, 5290)]) == "illegal: metal short"
    assert outcome(check, [("Via2", 5400, 5000, 5590, 5190)]) == "illegal: V2.b"
    assert outcome(check, [("Via2", 5410, 5000, 5600, 5190)]) == "applied"


def test_a_rejection_is_counted_and_logged(caplog):
    check = make_check(OTHER_WIRE)
    before = dict(netcheck.TOTALS)
    with caplog.at_level(logging.INFO, logger="test"):
        assert outcome(check, [("Metal2", 4000, 0, 4200, 5000)]) == "illegal: metal short"
    assert netcheck.TOTALS["rejected"] == before["rejected"] + 1
    assert "net other on Metal2" in caplog.text


def test_added_rows_are_the_new_shapes_only():
    before = [("Metal2", 0, 0, 10, 10), ("Metal3", 0, 0, 10, 10)]
    after = [("Metal2", 0, 0, 10, 10), ("Metal3", 0, 0, 10, 20)]
    assert netcheck.added_rows(before, after) == [("Metal3", 0, 0, 10, 20)]


def listed(identifier, net, expected):
    return SimpleNamespace(id=identifier, expect={"wires": {net: expected}},
                           after={"wires": {net: {"items": []}}})


@pytest.mark.parametrize("standing, expected", [("d1", "applied"), ("d0", "illegal: metal short")])
def test_a_wire_that_a_later_record_replaces_as_it_stands_is_waived(monkeypatch, standing,
                                                                    expected):
    check = make_check(OTHER_WIRE)
    check.context.block = SimpleNamespace(findNet=lambda name: name)
    monkeypatch.setattr(netcheck.wires, "items_of", lambda net: [standing])
    monkeypatch.setattr(netcheck.wires, "digest", lambda items: items[0])
    first, mate = listed("A000001", "mine", "m0"), listed("A000002", "other", "d1")
    netcheck.plan(check.context, [first, mate])
    try:
        check.screen(first, [("Metal2", 4000, 0, 4200, 5000)], ["mine"])
        found = "applied"
    except Rejected as error:
        found = error.reason
    assert found == expected
    waived = check.context.net_plan["waived"]
    assert waived == ({"A000002": {"A000001"}} if expected == "applied" else {})


def test_a_wire_replaced_by_an_earlier_record_is_not_waived(monkeypatch):
    check = make_check(OTHER_WIRE)
    check.context.block = SimpleNamespace(findNet=lambda name: name)
    monkeypatch.setattr(netcheck.wires, "items_of", lambda net: ["d1"])
    monkeypatch.setattr(netcheck.wires, "digest", lambda items: items[0])
    mate, last = listed("A000001", "other", "d1"), listed("A000002", "mine", "m0")
    netcheck.plan(check.context, [mate, last])
    with pytest.raises(Rejected, match="illegal: metal short"):
        check.screen(last, [("Metal2", 4000, 0, 4200, 5000)], ["mine"])
