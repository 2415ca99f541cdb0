import os
import tomllib
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb
import pytest

import settings
import tiny_block
from conftest import ROOT, need_tool, openroad_result
from trefoil import drc
from trefoil.drc import Marker
from trefoil.errors import CheckFailed
from trefoil.records import ChangeRecord


DBU = 1000


def fill_record(ident, layer, *rects):
    return ChangeRecord(id=ident, stage="fill", kind="fill",
                        objects={"layer": layer, "window": [0, 0, 400000, 400000]},
                        expect={"layer": layer}, after={"rects": [list(r) for r in rects]})


def via_record(ident, point, cut="Via2"):
    return ChangeRecord(
        id=ident, stage="vias", kind="via_swap",
        objects={"net": "mid", "layer": cut, "point": list(point)},
        expect={"net": "mid", "via": f"{cut}_YX", "point": list(point)},
        after={"via": f"tf_{cut}_1x2_o205_0_b10_50_0_0_t50_5_0_0", "cuts": 2,
               "params": {"cut": cut, "bottom": "Metal2", "top": "Metal3",
                          "cut_size": [190, 190], "cut_spacing": [220, 220], "rows": 1,
                          "columns": 2, "origin": [205, 0], "bottom_enclosure": [10, 50],
                          "bottom_offset": [0, 0], "top_enclosure": [50, 5],
                          "top_offset": [0, 0]}})


def inside(region, box):
    return (kdb.Region(kdb.Box(*box)) - region).is_empty()


# windows

def test_window_is_the_rectangle_grown_by_five_microns():
    area = drc.windows([fill_record("F000001", "Metal3", (10000, 10000, 15000, 12000))], DBU)
    assert area.count() == 1
    assert area.bbox() == kdb.Box(5000, 5000, 20000, 17000)


def test_windows_apart_stay_apart_and_close_ones_merge():
    records = [fill_record("F000001", "Metal3", (0, 0, 1000, 1000)),
               fill_record("F000002", "Metal3", (8000, 0, 9000, 1000)),
               fill_record("F000003", "Metal3", (100000, 0, 101000, 1000))]
    area = drc.windows(records, DBU)
    assert area.count() == 2
    for record in records:
        for rect in record.after["rects"]:
            grown = (rect[0] - 5000, rect[1] - 5000, rect[2] + 5000, rect[3] + 5000)
            assert inside(area, grown)
    pieces = [kdb.Region(polygon) for polygon in area.each()]
    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            assert (pieces[first] & pieces[second]).is_empty()


def test_window_of_a_via_swap_lies_around_its_via():
    x, y = 24480, 13000
    area = drc.windows([via_record("V000001", (x, y))], DBU)
    assert inside(area, (x - 5000, y - 5000, x + 5000, y + 5000))
    assert area.bbox().left >= x - 10000 and area.bbox().bottom >= y - 10000


def test_no_record_no_window():
    assert drc.windows([], DBU).is_empty()


# markers near the window edge

def test_markers_near_a_window_edge_come_from_clipping():
    area = kdb.Region(kdb.Box(0, 0, 20000, 20000))
    near = Marker("M2.b", (500, 5000, 800, 5200))
    edge_far = Marker("M2.b", (1100, 5000, 1400, 5200))
    middle = Marker("M3.b", (9000, 9000, 9300, 9200))
    top = Marker("M3.b", (9000, 19100, 9300, 19500))
    kept = drc.away_from_edge([near, edge_far, middle, top], area, 1000)
    assert kept == [edge_far, middle]


# new markers

def test_new_marker_is_one_the_start_lacks():
    start = [Marker("M2.b", (0, 0, 100, 100)), Marker("V2.a", (500, 500, 690, 690))]
    now = [Marker("M2.b", (0, 0, 100, 100)), Marker("M2.b", (0, 0, 100, 120)),
           Marker("M3.b", (0, 0, 100, 100)), Marker("V2.a", (500, 500, 690, 690))]
    found = drc.new_markers(start, now)
    assert [(m.rule, m.box) for m in found] == [("M2.b", (0, 0, 100, 120)),
                                                ("M3.b", (0, 0, 100, 100))]


# markers to records

def test_marker_maps_to_the_fill_that_caused_it():
    record = fill_record("F000001", "Metal3", (10000, 10000, 12000, 15000))
    other = fill_record("F000002", "Metal3", (50000, 10000, 52000, 15000))
    marker = Marker("M3Fil.c", (12300, 11000, 12400, 11100))
    drc.map_to_records([marker], [record, other], DBU)
    assert marker.records == ["F000001"]


def test_marker_beyond_half_a_micron_maps_to_nothing():
    record = fill_record("F000001", "Metal3", (10000, 10000, 12000, 15000))
    marker = Marker("M3Fil.c", (12600, 11000, 12700, 11100))
    drc.map_to_records([marker], [record], DBU)
    assert marker.records == []


def test_rule_of_one_layer_does_not_map_to_another_layers_record():
    record = fill_record("F000001", "Metal3", (10000, 10000, 12000, 15000))
    marker = Marker("M2.b", (11000, 11000, 11100, 11100))
    drc.map_to_records([marker], [record], DBU)
    assert marker.records == []


def test_planted_cut_spacing_error_finds_its_via_swap():
    x, y = 24480, 13000
    swap = via_record("V000001", (x, y))
    elsewhere = fill_record("F000001", "Metal3", (1000, 1000, 3000, 6000))
    marker = Marker("V2.b", (x + 300, y - 95, x + 500, y + 95))
    drc.map_to_records([marker], [elsewhere, swap], DBU)
    assert marker.records == ["V000001"]


# reading the deck's report

def write_report(path, top="tiny", cell=None, shape=None, rule="M2.b"):
    database = rdb.ReportDatabase("test")
    database.top_cell_name = top
    category = database.create_category(rule)
    target = database.create_cell(cell or top)
    item = database.create_item(target.rdb_id(), category.rdb_id())
    if shape is not None:
        item.add_value(shape)
    database.save(str(path))
    return path


def test_report_marker_in_database_units(tmp_path):
    path = write_report(tmp_path / "drc.lyrdb", shape=kdb.DBox(1.0, 2.0, 1.5, 2.2))
    markers = drc.read_report(path, "tiny", DBU)
    assert [(m.rule, tuple(m.box)) for m in markers] == [("M2.b", (1000, 2000, 1500, 2200))]


def test_report_of_another_top_cell_fails(tmp_path):
    path = write_report(tmp_path / "drc.lyrdb", top="other", shape=kdb.DBox(0, 0, 1, 1))
    with pytest.raises(CheckFailed):
        drc.read_report(path, "tiny", DBU)


def test_marker_below_the_top_cell_fails(tmp_path):
    path = write_report(tmp_path / "drc.lyrdb", cell="sg13g2_buf_1",
                        shape=kdb.DBox(0, 0, 1, 1))
    with pytest.raises(CheckFailed):
        drc.read_report(path, "tiny", DBU)


def test_marker_without_a_shape_fails(tmp_path):
    path = write_report(tmp_path / "drc.lyrdb")
    with pytest.raises(CheckFailed):
        drc.read_report(path, "tiny", DBU)


def test_unreadable_report_fails(tmp_path):
    garbage = tmp_path / "drc.lyrdb"
    garbage.write_text("<report-database><top-cell>tiny")
    with pytest.raises(CheckFailed):
        drc.read_report(garbage, "tiny", DBU)
    with pytest.raises(CheckFailed):
        drc.read_report(tmp_path / "absent.lyrdb", "tiny", DBU)


# places named by other kinds of record

def wire_record(ident, kind="layer_jump"):
    items = [["path", "Metal3", "ROUTED"], ["point", 10000, 20000], ["point", 60000, 20000],
             ["tech_via", "Via2_YX"]]
    return ChangeRecord(id=ident, stage="antenna", kind=kind, objects={"net": "n1"},
                        expect={"wires": {"n1": "0123456789abcdef"}},
                        after={"wires": {"n1": {"items": items, "digest": "fedcba9876543210",
                                                "vias": {}}}})


def diode_record(ident):
    return ChangeRecord(id=ident, stage="antenna", kind="diode",
                        objects={"net": "n1", "pin": "u3/D", "instance": "trefoil_diode_A000001"},
                        expect={"fillers": [{"name": "f1", "master": "sg13g2_fill_2",
                                             "x": 80000, "y": 7560, "orient": "R0"}]},
                        after={"instance": {"name": "trefoil_diode_A000001",
                                            "master": "sg13g2_antennanp", "x": 80000, "y": 7560,
                                            "orient": "R0", "pin": "A", "supplies": {}},
                               "fillers": []})


def test_window_follows_a_wire_and_an_instance():
    area = drc.windows([wire_record("A000001"), diode_record("A000002")], DBU)
    assert inside(area, (10000 - 5000, 20000 - 5000, 60000 + 5000, 20000 + 5000))
    assert inside(area, (80000 - 5000, 7560 - 5000, 80000 + 5000, 7560 + 5000))


@pytest.mark.parametrize("rule, record, mapped", [
    ("M2.b", via_record("V000001", (24480, 13000), "Via2"), True),
    ("M3.b", via_record("V000001", (24480, 13000), "Via2"), True),
    ("M3.b", via_record("V000001", (24480, 13000), "Via1"), False),
    ("V2.a", fill_record("F000001", "Metal2", (24000, 12500, 26000, 13500)), True),
    ("V2.a", fill_record("F000001", "Metal4", (24000, 12500, 26000, 13500)), False),
    ("M3.b", wire_record("A000001", "reroute"), True),
])
def test_rule_maps_to_records_of_the_layers_it_can_come_from(rule, record, mapped):
    if record.kind == "reroute":
        record.objects = {"members": ["A000002"]}
        marker = Marker(rule, (24300, 19900, 24600, 20100))
    else:
        marker = Marker(rule, (24300, 12900, 24600, 13100))
    drc.map_to_records([marker], [record], DBU)
    assert marker.records == ([record.id] if mapped else [])


# the deck the committed settings name

def committed_decks():
    """Each deck named by a committed settings file, once, with the files that name it."""
    users = {}
    for path in sorted((ROOT / "tests" / "cases").rglob("*.toml")):
        kit = tomllib.loads(path.read_text()).get("kit", {})
        if "drc_deck" in kit:
            users.setdefault(kit["drc_deck"], []).append(path.relative_to(ROOT).as_posix())
    return [pytest.param(deck, id=",".join(files)) for deck, files in users.items()] or [
        pytest.param(None, id="no settings")]


@pytest.mark.parametrize("deck", committed_decks())
def test_deck_of_the_committed_settings_runs_in_closing(tmp_path, deck):
    need_tool("klayout")
    assert deck, "no committed settings file names a DRC deck"
    path = os.path.expandvars(deck)
    assert "$" not in path, f"unset variable in {deck}"
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 1000, 200))
    gds = tmp_path / "tiny.gds"
    layout.write(str(gds))
    markers = drc.run_deck(path, gds, "tiny", tmp_path, "probe", DBU, threads=1, minutes=10)
    assert isinstance(markers, list)


# the kit's deck on a block with planted errors

def test_planted_errors_are_found_and_mapped_to_their_records(tmp_path):
    need_tool("klayout")
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
        "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"
    if not deck.is_file():
        pytest.fail(f"the kit's DRC deck {deck} is missing")
    tiny_block.write(tmp_path)
    data = tiny_block.settings_data()
    data["kit"]["drc_deck"] = str(deck)
    settings.write(tmp_path, data)
    result = openroad_result("drc_probe.py", tmp_path / "block.toml", tmp_path / "drc",
                             cwd=tmp_path)
    by_record = {}
    for marker in result["new"]:
        for ident in marker["records"]:
            by_record.setdefault(ident, set()).add(marker["rule"])
    assert "M3Fil.c" in by_record.get("F000001", set()), result["new"]
    assert "M3Fil.overlap" in by_record.get("F000002", set()), result["new"]
    assert "F000003" not in by_record
    assert result["whole_block"] is False
