import hashlib
import json
import re

import pytest

from trefoil import records
from trefoil.errors import InputError
from trefoil.records import ChangeList, ChangeRecord, Leftover

FIELDS = {"id", "stage", "kind", "objects", "expect", "after", "nets", "affected_nets",
          "depends_on", "timing", "status", "reason"}


def record(changes, stage, kind, depends_on=(), nets=("n1",), **extra):
    item = ChangeRecord(id=changes.new_id(stage), stage=stage, kind=kind,
                        objects={"net": nets[0] if nets else ""}, expect={}, after={},
                        nets=list(nets), affected_nets=list(nets), depends_on=list(depends_on),
                        **extra)
    return changes.add(item)


def sample():
    changes = ChangeList("tiny", 1000, "0123456789abcdef")
    reroute = record(changes, "antenna", "reroute", nets=("a", "b"),
                     timing={"func/slow": {"setup": -0.002, "hold": 0.0}})
    swap = record(changes, "vias", "via_swap", [reroute.id], nets=("a",))
    swap.objects = {"net": "a", "layer": "Via2", "point": [1200, 3400]}
    swap.expect = {"net": "a", "via": "Via2_YX", "point": [1200, 3400]}
    swap.after = {"via": "Via2_DC1B", "cuts": 2}
    fill = record(changes, "fill", "fill", [swap.id], nets=())
    fill.affected_nets = ["a", "c"]
    fill.after = {"rects": [[0, 0, 2000, 5000]]}
    other = record(changes, "vias", "via_swap", nets=("d",))
    other.status = "undone"
    other.reason = "timing: func/slow setup"
    return changes


def lines_of(path):
    return path.read_text().splitlines()


# ids and header

def test_ids_are_a_stage_letter_and_six_digits():
    changes = ChangeList("tiny", 1000)
    ids = [changes.new_id(stage) for stage in ("antenna", "vias", "vias", "fill", "closing")]
    assert ids == ["A000001", "V000001", "V000002", "F000001", "C000001"]
    assert all(re.fullmatch(r"[AVFC]\d{6}", item) for item in ids)


def test_ids_stay_unique_over_many_records():
    changes = ChangeList("tiny", 1000)
    ids = {changes.new_id("vias") for _ in range(5000)}
    assert len(ids) == 5000


def test_header_is_the_first_line(tmp_path):
    path = tmp_path / "changes.jsonl"
    sample().write(path)
    header = json.loads(lines_of(path)[0])
    assert header == {"kind": "header", "format": "trefoil-changes/1", "block": "tiny",
                      "dbu": 1000, "start_digest": "0123456789abcdef"}


def test_every_record_line_carries_every_field(tmp_path):
    path = tmp_path / "changes.jsonl"
    sample().write(path)
    body = [json.loads(line) for line in lines_of(path)[1:]]
    assert len(body) == 4
    for line in body:
        assert set(line) == FIELDS


def test_each_line_is_one_json_object(tmp_path):
    path = tmp_path / "changes.jsonl"
    sample().write(path)
    for line in lines_of(path):
        assert isinstance(json.loads(line), dict)


# round trip

def test_write_then_read_gives_the_same_list(tmp_path):
    path = tmp_path / "changes.jsonl"
    written = sample()
    written.write(path)
    read = ChangeList.read(path)
    assert read.header == written.header
    assert [vars(r) for r in read.records] == [vars(r) for r in written.records]
    again = tmp_path / "again.jsonl"
    read.write(again)
    assert again.read_text() == path.read_text()


def test_read_keeps_status_reason_and_timing(tmp_path):
    path = tmp_path / "changes.jsonl"
    sample().write(path)
    read = ChangeList.read(path)
    assert [r.status for r in read.records] == ["applied", "applied", "applied", "undone"]
    assert read.records[3].reason == "timing: func/slow setup"
    assert read.records[0].timing == {"func/slow": {"setup": -0.002, "hold": 0.0}}
    assert [r.id for r in read.applied()] == ["A000001", "V000001", "F000001"]
    assert [r.id for r in read.applied("vias")] == ["V000001"]


def test_ids_continue_after_a_read_list(tmp_path):
    path = tmp_path / "changes.jsonl"
    sample().write(path)
    read = ChangeList.read(path)
    fresh = read.new_id("vias")
    assert fresh not in {r.id for r in read.records}


# dependencies

def chain():
    changes = ChangeList("tiny", 1000)
    reroute = record(changes, "antenna", "reroute", nets=("p", "q"))
    cut = record(changes, "vias", "via_swap", [reroute.id], nets=("q",))
    unrelated = record(changes, "vias", "via_swap", nets=("r",))
    fill = record(changes, "fill", "fill", [cut.id], nets=())
    fill_direct = record(changes, "fill", "fill", [reroute.id], nets=())
    return changes, reroute, cut, unrelated, fill, fill_direct


def test_dependents_cascade_latest_first():
    changes, reroute, cut, unrelated, fill, fill_direct = chain()
    assert [r.id for r in changes.dependents(reroute.id)] == [fill_direct.id, fill.id, cut.id]
    assert [r.id for r in changes.dependents(cut.id)] == [fill.id]
    assert changes.dependents(unrelated.id) == []
    assert changes.dependents(fill.id) == []


def test_dependents_leave_out_records_no_longer_applied():
    changes, reroute, cut, unrelated, fill, fill_direct = chain()
    fill_direct.status = "undone"
    assert [r.id for r in changes.dependents(reroute.id)] == [fill.id, cut.id]


def test_dependency_on_a_later_or_unknown_record_is_refused():
    changes = ChangeList("tiny", 1000)
    with pytest.raises((InputError, ValueError)):
        record(changes, "vias", "via_swap", ["A000009"])


def test_duplicate_id_is_refused():
    changes = ChangeList("tiny", 1000)
    first = record(changes, "vias", "via_swap")
    again = ChangeRecord(id=first.id, stage="vias", kind="via_swap", objects={}, expect={},
                         after={})
    with pytest.raises((InputError, ValueError)):
        changes.add(again)


# bad change lists

def body_line(**change):
    line = {"id": "V000001", "stage": "vias", "kind": "via_swap", "objects": {"net": "a"},
            "expect": {}, "after": {}, "nets": ["a"], "affected_nets": ["a"], "depends_on": [],
            "timing": {}, "status": "applied", "reason": ""}
    line.update(change)
    return json.dumps(line)


HEADER = json.dumps({"kind": "header", "format": "trefoil-changes/1", "block": "tiny",
                     "dbu": 1000, "start_digest": ""})
GOOD = body_line()


def write_lines(tmp_path, lines):
    path = tmp_path / "changes.jsonl"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_good_lines_read(tmp_path):
    read = ChangeList.read(write_lines(tmp_path, [HEADER, GOOD, body_line(id="V000002")]))
    assert [r.id for r in read.records] == ["V000001", "V000002"]


BAD_LINES = {
    "not json": "{not json",
    "unknown kind": body_line(id="V000002", kind="via_move"),
    "unknown status": body_line(id="V000002", status="pending"),
    "unknown stage": body_line(id="V000002", stage="density"),
    "unknown field": body_line(id="V000002", owner="x"),
    "missing kind": json.dumps({k: v for k, v in json.loads(body_line(id="V000002")).items()
                                if k != "kind"}),
    "duplicate id": GOOD,
    "unknown dependency": body_line(id="V000002", depends_on=["A000007"]),
    "later dependency": body_line(id="V000002", depends_on=["V000003"]),
    "id without stage letter": body_line(id="000002"),
    "list instead of object": "[1, 2]",
}


@pytest.mark.parametrize("case", sorted(BAD_LINES))
def test_bad_line_gives_input_error_with_its_number(tmp_path, case):
    lines = [HEADER, GOOD, BAD_LINES[case], body_line(id="V000003")]
    with pytest.raises(InputError) as caught:
        ChangeList.read(write_lines(tmp_path, lines))
    message = str(caught.value)
    assert re.search(r"(:|line )3\b", message), message


@pytest.mark.parametrize("header", [
    json.dumps({"kind": "header", "format": "trefoil-changes/2", "block": "tiny", "dbu": 1000}),
    json.dumps({"format": "trefoil-changes/1", "block": "tiny", "dbu": 1000}),
    GOOD,
    "not json",
])
def test_bad_header_gives_input_error_on_line_one(tmp_path, header):
    with pytest.raises(InputError) as caught:
        ChangeList.read(write_lines(tmp_path, [header, body_line(id="V000002")]))
    assert re.search(r"(:|line )1\b", str(caught.value)), str(caught.value)


def test_header_without_block_or_dbu(tmp_path):
    header = json.dumps({"kind": "header", "format": "trefoil-changes/1"})
    with pytest.raises(InputError):
        ChangeList.read(write_lines(tmp_path, [header, GOOD]))


def test_empty_and_missing_lists(tmp_path):
    empty = tmp_path / "empty.jsonl"
    empty.write_text("")
    with pytest.raises(InputError):
        ChangeList.read(empty)
    with pytest.raises(InputError):
        ChangeList.read(tmp_path / "absent.jsonl")


# digests and leftovers

def test_digest_is_sixteen_hex_digits_of_canonical_json():
    wire = [["path", "Metal2", "ROUTED"], ["point", 100, 200], ["tech_via", "Via1_YX"],
            {"b": 1, "a": 2}]
    expected = hashlib.sha256(
        b'[["path","Metal2","ROUTED"],["point",100,200],["tech_via","Via1_YX"],{"a":2,"b":1}]'
    ).hexdigest()[:16]
    assert records.digest(wire) == expected
    assert re.fullmatch(r"[0-9a-f]{16}", records.digest([]))


def test_blockers_are_the_specified_ones():
    assert set(records.BLOCKERS) == {"rule", "neighbor", "dont_touch", "timing", "no_space",
                                     "macro", "pin", "diode_budget", "router", "unsupported"}


def test_kinds_and_statuses_are_the_specified_ones():
    assert set(records.KINDS) == {"via_swap", "via_redraw", "diode", "layer_jump", "reroute",
                                  "fill"}
    assert set(records.STATUSES) == {"applied", "undone", "rejected"}


def test_leftover_serializes_its_parts():
    item = Leftover("single_via", {"net": "a", "point": [1, 2]}, "pin",
                    "no second cut fits on the pin", "vias")
    data = json.loads(item.to_json())
    assert data["kind"] == "single_via"
    assert data["blocker"] == "pin"
    assert data["objects"] == {"net": "a", "point": [1, 2]}
    assert data["detail"] == "no second cut fits on the pin"
