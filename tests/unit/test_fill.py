import json
import re
from types import SimpleNamespace

import pytest

import settings
import tiny_block
from conftest import openroad_result
from trefoil import layout
from trefoil.stages import fill

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ADJACENT = {name: METALS[max(0, i - 1):i + 2] for i, name in enumerate(METALS)}
UM = 1000
CHIP = [0, 0, 40000, 30000]


def gap(a, b):
    """Larger of the horizontal and vertical gap between two boxes, 0 when they touch."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def block_folder(tmp_path_factory, variant="routed", change=None):
    folder = tmp_path_factory.mktemp("fill")
    tiny_block.write(folder, variant)
    data = tiny_block.settings_data()
    if change:
        change(data)
    settings.write(folder, data)
    return folder


def run_fill(folder, *options):
    result = openroad_result("run_stage.py", folder / "block.toml", "fill",
                             folder / "changes.jsonl", *options, cwd=folder)
    result["records"] = [json.loads(line) for line in
                         (folder / "changes.jsonl").read_text().splitlines()[1:]]
    return result


def rects_by_layer(records):
    found = {}
    for record in records:
        if record["status"] == "applied":
            found.setdefault(record["objects"]["layer"], []).extend(record["after"]["rects"])
    return found


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    return folder, run_fill(folder, "--census")


@pytest.fixture(scope="module")
def critical(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    return folder, run_fill(folder, "--slack", "mid=0.05:0.4")


# keep-out bands

def band_context(table=None, dont_touch=()):
    settings_ = SimpleNamespace(keepout_um=table or [(0.3, 1.0), (0.1, 2.0), (0.0, 3.0)])
    return SimpleNamespace(settings=settings_, dont_touch=set(dont_touch))


@pytest.mark.parametrize("slack, keepout", [
    (0.5, None), (0.3, None), (0.29, 1.0), (0.1, 1.0), (0.099, 2.0), (0.0, 2.0), (-0.001, 3.0),
    (-1.0, 3.0)])
def test_keepout_follows_worst_slack(slack, keepout):
    found = fill.keepouts(band_context(), {"n": (slack, 1.0)}, {})
    assert found.get("n") == keepout


def test_keepout_takes_the_smaller_of_setup_and_hold():
    found = fill.keepouts(band_context(), {"n": (0.5, 0.05), "m": (0.05, 0.5)}, {})
    assert found == {"n": 2.0, "m": 2.0}


def test_dont_touch_net_takes_the_widest_band():
    found = fill.keepouts(band_context(dont_touch=["clock"]), {"clock": (0.8, 0.8)}, {})
    assert found == {"clock": 3.0}


def test_keepout_table_from_the_settings():
    context = band_context([(0.5, 0.6), (0.2, 1.5)])
    found = fill.keepouts(context, {"a": (0.4, 0.4), "b": (0.1, 0.1), "c": (0.6, 0.6)}, {})
    assert found == {"a": 0.6, "b": 1.5}


def test_escalation_steps_through_the_bands_and_stops_at_twice_the_widest():
    context = band_context()
    start = {"n": (0.5, 0.5)}
    escalated = {}
    steps = []
    for _ in range(8):
        fill.escalate(context, ["n"], escalated, start)
        steps.append(fill.keepouts(context, start, escalated).get("n"))
    assert steps == [1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 6.0, 6.0]


# keep-outs of clock and data nets

def test_data_net_keepout_ignores_its_hold_slack():
    criticality = {"data": (0.5, 0.05)}
    assert fill.keepouts(band_context(), criticality, {}, {"clk"}) == {}
    assert fill.keepouts(band_context(), criticality, {}, set()) == {}


def test_clock_net_keepout_follows_its_hold_slack():
    found = fill.keepouts(band_context(), {"data": (0.5, 0.05)}, {}, {"data"})
    assert found == {"data": 2.0}


def test_data_net_keepout_follows_its_setup_slack():
    criticality = {"data": (0.05, 0.5), "other": (0.5, -0.2)}
    assert fill.keepouts(band_context(), criticality, {}, {"clk"}) == {"data": 2.0}


def test_every_net_counts_its_hold_slack_when_no_clock_nets_are_named():
    criticality = {"data": (0.5, 0.05), "clk": (0.5, 0.5)}
    assert fill.keepouts(band_context(), criticality, {}, None) == {"data": 2.0}


@pytest.mark.parametrize("slack, keepout", [
    (0.3, None), (0.2999, 1.0), (0.1, 1.0), (0.0999, 2.0), (0.0, 2.0), (-0.0001, 3.0)])
def test_band_edges_of_clock_and_data_nets(slack, keepout):
    criticality = {"clock_hold": (1.0, slack), "clock_setup": (slack, 1.0),
                   "data_hold": (1.0, slack), "data_setup": (slack, 1.0)}
    found = fill.keepouts(band_context(), criticality, {}, {"clock_hold", "clock_setup"})
    assert found.get("clock_hold") == keepout
    assert found.get("clock_setup") == keepout
    assert found.get("data_setup") == keepout
    assert "data_hold" not in found

    unnamed = fill.keepouts(band_context(), criticality, {}, None)
    assert {net: unnamed.get(net) for net in criticality} == dict.fromkeys(criticality, keepout)


# density windows

@pytest.mark.parametrize("width, height, expected", [
    (1930, 1270, {(x, y) for x in (0, 400, 800, 1130) for y in (0, 400, 470)}),
    (1200, 1200, {(x, y) for x in (0, 400) for y in (0, 400)}),
    (805, 2000, {(x, y) for x in (0, 5) for y in (0, 400, 800, 1200)}),
    (2410, 810, {(x, y) for x in (0, 400, 800, 1200, 1600, 1610) for y in (0, 10)}),
    (799, 1600, set()),
    (40, 30, set()),
])
def test_density_windows_are_placed_as_the_deck_places_them(width, height, expected):
    found = layout.windows((0, 0, width * UM, height * UM), 800 * UM, 400 * UM)
    assert all(box[2] - box[0] == 800 * UM and box[3] - box[1] == 800 * UM for box in found)
    assert {(box[0] // UM, box[1] // UM) for box in found} == expected
    assert len(found) == len(expected)


# the stage on the tiny block

def test_every_layer_ends_within_its_global_limits(plain):
    folder, result = plain
    layers = result["figures"]["layers"]
    assert set(layers) == set(METALS)
    for name, figures in layers.items():
        low, high = (0.36, 0.59) if name.startswith("Metal") else (0.26, 0.69)
        assert low <= figures["after"] <= high, name
    assert result["figures"]["out_of_limits"]["end"] in ({}, {name: {} for name in METALS})
    assert result["figures"]["windows"] == 0


def test_fill_stops_near_its_target(plain):
    folder, result = plain
    chip_area = 40 * 30
    for name, figures in result["figures"]["layers"].items():
        target = 0.36 if name.startswith("Metal") else 0.26
        largest = 10 if name.startswith("Metal") else 50
        assert figures["after"] < target + largest / chip_area, name


def test_census_reports_the_start_and_changes_nothing(plain):
    folder, result = plain
    census = result["census"]
    assert result["after_census"] == result["start"]
    assert census["chip_um"] == [0.0, 0.0, 40.0, 30.0]
    assert census["windows"] == 0
    assert set(census["density"]) == set(METALS)
    assert census["out_of_limits"]["Metal2"] == {"M2.j": 1}
    assert census["out_of_limits"]["TopMetal1"] == {"TM1.c": 1}
    assert census["total_out_of_limits"] == 7


def test_one_record_per_layer_and_tile(plain):
    folder, result = plain
    records = result["records"]
    assert sorted(r["objects"]["layer"] for r in records) == sorted(METALS)
    for record in records:
        assert re.fullmatch(r"F\d{6}", record["id"])
        assert record["kind"] == "fill" and record["stage"] == "fill"
        assert record["objects"]["window"] == CHIP
        assert record["expect"]["layer"] == record["objects"]["layer"]
        assert record["expect"]["window"] == CHIP
        assert record["expect"]["keepout"] == {}
        assert record["nets"] == []
        assert record["after"]["rects"]


def test_filler_sizes_follow_the_layer(plain):
    folder, result = plain
    horizontal = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
    for layer, rects in rects_by_layer(result["records"]).items():
        for x0, y0, x1, y1 in rects:
            along, across = (x1 - x0, y1 - y0) if layer in horizontal else (y1 - y0, x1 - x0)
            if layer.startswith("Metal"):
                assert (along, across) in {(5000, 2000), (5000, 1000), (2000, 1000)}, layer
            else:
                assert (along, across) in {(10000, 5000), (5000, 5000)}, layer


def test_fillers_keep_their_space_and_stay_in_the_chip(plain):
    folder, result = plain
    for layer, rects in rects_by_layer(result["records"]).items():
        space = 420 if layer.startswith("Metal") else 3000
        for index, first in enumerate(rects):
            assert first[0] >= 0 and first[1] >= 0 and first[2] <= 40000 and first[3] <= 30000
            for second in rects[index + 1:]:
                assert gap(first, second) >= space, (layer, first, second)


def test_fillers_keep_their_space_to_drawn_metal(plain):
    folder, result = plain
    fills = rects_by_layer(result["records"])
    for layer, net, box in tiny_block.drawn_shapes():
        if layer == "Metal1":
            continue
        for rect in fills.get(layer, []):
            assert gap(rect, box) >= 420, (layer, net, rect, box)


def test_fill_replays_to_the_same_block_and_undoes(plain):
    folder, result = plain
    replayed = openroad_result("replay.py", folder / "block.toml", folder / "changes.jsonl",
                               "--undo", cwd=folder)
    assert set(replayed["outcome"].values()) == {"applied"}
    assert replayed["replayed"] == result["finished"]
    assert replayed["undone"] == result["start"]


def test_critical_net_keeps_fill_away_on_its_layers_and_their_neighbours(critical):
    folder, result = critical
    fills = rects_by_layer(result["records"])
    checked = 0
    for layer, net, box in tiny_block.drawn_shapes():
        if net != "mid":
            continue
        for near in ADJACENT[layer]:
            for rect in fills.get(near, []):
                assert gap(rect, box) >= 2000, (layer, near, rect, box)
                checked += 1
    assert checked > 100


def test_dont_touch_net_keeps_fill_beyond_the_widest_band(tmp_path_factory):
    folder = block_folder(tmp_path_factory,
                          change=lambda d: d["block"].update(dont_touch=["mid"]))
    result = run_fill(folder)
    fills = rects_by_layer(result["records"])
    for layer, net, box in tiny_block.drawn_shapes():
        if net == "mid":
            for near in ADJACENT[layer]:
                for rect in fills.get(near, []):
                    assert gap(rect, box) >= 3000, (layer, near, rect, box)
    assert {r["expect"]["keepout"].get("mid") for r in result["records"]
            if r["objects"]["layer"] in ("Metal2", "Metal3")} == {3000}


def test_records_keep_the_keepouts_of_nets_that_reach_their_tile(critical):
    folder, result = critical
    mid_layers = {layer for layer, net, box in tiny_block.drawn_shapes() if net == "mid"}
    for record in result["records"]:
        layer = record["objects"]["layer"]
        expected = {"mid": 2000} if mid_layers & set(ADJACENT[layer]) else {}
        assert record["expect"]["keepout"] == expected, layer


# probe nets placed against the TopMetal1 filler of the tiny block, which no Metal1 to
# Metal4 net moves: (layer, net, box, DEF route)
PROBES = [
    ("Metal4", "near", (36900, 4900, 37100, 11100),
     "+ ROUTED Metal4 ( 37000 5000 ) ( * 11000 )"),
    ("Metal4", "far", (29100, 18200, 29300, 24100),
     "+ ROUTED Metal4 ( 29200 18300 ) ( * 24000 )"),
    ("Metal4", "beyond", (37800, 4900, 38000, 11100),
     "+ ROUTED Metal4 ( 37900 5000 ) ( * 11000 )"),
    ("TopMetal1", "top", (29680, 23180, 35320, 24820),
     "+ ROUTED TopMetal1 ( 30500 24000 ) ( 34500 * )"),
]
TEN_PITCHES = {"Metal1": 4200, "Metal2": 4800, "Metal3": 4200, "Metal4": 4800,
               "Metal5": 4200, "TopMetal1": 22800, "TopMetal2": 40000}


def add_nets(folder, probes):
    path = folder / "tiny.def"
    text = path.read_text()
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(probes)} ;", text, flags=re.M)
    lines = "".join(f"  - {net} {route} ;\n" for _, net, _, route in probes)
    path.write_text(text.replace("END NETS", lines + "END NETS"))


@pytest.fixture(scope="module")
def probed(tmp_path_factory):
    found = {}
    for name, widest in (("default", 3.0), ("wide", 5.5)):
        bands = [[0.3, 1.0], [0.1, 2.0], [0.0, widest]]
        folder = block_folder(tmp_path_factory,
                              change=lambda d: d.setdefault("fill", {}).update(keepout_um=bands))
        add_nets(folder, PROBES)
        found[name] = (widest, run_fill(folder, "--slack", "mid=0.05:0.4"))
    return found


def expected_affected(record, widest_um):
    layer = record["objects"]["layer"]
    reach = max(5000, round(widest_um * UM))
    shapes = tiny_block.drawn_shapes() + [(shape_layer, net, box)
                                          for shape_layer, net, box, _ in PROBES]
    return {net for shape_layer, net, box in shapes
            if any(gap(rect, box) <= (max(reach, TEN_PITCHES[layer]) if shape_layer == layer
                                      else reach)
                   for rect in record["after"]["rects"])}


@pytest.mark.parametrize("run", ["default", "wide"])
def test_affected_nets_are_those_within_reach_of_the_filler_on_any_layer(probed, run):
    widest, result = probed[run]
    records = {r["objects"]["layer"]: r for r in result["records"] if r["status"] == "applied"}
    assert set(records) == set(METALS)
    for layer, record in records.items():
        assert record["nets"] == []
        assert set(record["affected_nets"]) == expected_affected(record, widest), layer

    # where the probes stand against the TopMetal1 filler
    top = records["TopMetal1"]
    nearest = {net: min(gap(rect, box) for rect in top["after"]["rects"])
               for _, net, box, _ in PROBES}
    assert nearest == {"near": 4900, "far": 5100, "beyond": 5800, "top": 5680}, nearest
    named = set(top["affected_nets"])
    assert "near" in named and "beyond" not in named
    assert "top" in named, "ten TopMetal1 pitches reach 22.8 um on the record's own layer"
    if run == "default":
        assert "far" not in named
    else:
        assert "far" in named, "the 5.5 um band replaces the 5 um where wider"


def test_refused_fill_is_undone_and_its_tile_drawn_again(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    result = run_fill(folder, "--refuse", "F000002")
    refused = next(r for r in result["records"] if r["id"] == "F000002")
    assert refused["status"] == "undone"
    assert refused["reason"].startswith("timing: ")
    again = [r for r in result["records"] if r["objects"] == refused["objects"]
             and r["status"] == "applied"]
    assert len(again) == 1
    assert result["figures"]["escalated_nets"] >= 1
    assert again[0]["expect"]["keepout"]
    assert result["figures"]["rounds"] >= 2
    assert "F000002" in result["forgotten"] or refused["status"] == "undone"


# the fill editor

def record_line(ident, layer, rects, keepout=None, window=None):
    window = window or CHIP
    return {"id": ident, "stage": "fill", "kind": "fill",
            "objects": {"layer": layer, "window": window},
            "expect": {"layer": layer, "window": window, "keepout": keepout or {}},
            "after": {"rects": rects}, "nets": [], "affected_nets": [], "depends_on": [],
            "timing": {}, "status": "applied", "reason": ""}


HEADER = {"kind": "header", "format": "trefoil-changes/1", "block": "tiny", "dbu": 1000,
          "start_digest": ""}

EDITOR_CASES = {
    "good": ("Metal4", [[1000, 1000, 6000, 3000]], None, None, "applied"),
    "unsupported layer": ("GatPoly", [[1000, 1000, 6000, 3000]], None, None,
                          "unsupported layer GatPoly"),
    "empty": ("Metal4", [[1000, 1000, 1000, 3000]], None, None,
              "illegal: empty filler rectangle"),
    "outside window": ("Metal4", [[1000, 1000, 3000, 3000]], None, [20000, 0, 40000, 30000],
                       "illegal: filler outside its window"),
    "window before width": ("Metal4", [[1000, 1000, 1500, 1500]], None,
                            [20000, 0, 40000, 30000], "illegal: filler outside its window"),
    "outside die": ("Metal4", [[37000, 1000, 42000, 3000]], None, None,
                    "illegal: filler outside the die"),
    "too narrow": ("Metal4", [[1000, 1000, 6000, 1900]], None, None, "illegal: M4Fil.a1"),
    "too long": ("Metal4", [[1000, 1000, 7000, 3000]], None, None, "illegal: M4Fil.a2"),
    "near drawn metal": ("Metal3", [[10000, 13300, 15000, 15300]], None, None,
                         "illegal: M3Fil.c"),
    "on drawn metal": ("Metal3", [[10000, 12000, 15000, 14000]], None, None,
                       "illegal: M3Fil.c"),
    "keep-out": ("Metal4", [[10000, 14000, 15000, 16000]], {"mid": 2000}, None,
                 "illegal: keep-out of net mid"),
    "keep-out of a gone net": ("Metal4", [[10000, 14000, 15000, 16000]], {"gone": 2000}, None,
                               "applied"),
    "top metal too small": ("TopMetal1", [[1000, 1000, 5000, 5000]], None, None,
                            "illegal: TM1Fil.a"),
}


@pytest.fixture(scope="module")
def editor_outcomes(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    cases = {case: {"records": [record_line("F000001", layer, rects, keepout, window)]}
             for case, (layer, rects, keepout, window, _) in EDITOR_CASES.items()}
    cases["existing filler"] = {"records": [
        record_line("F000001", "Metal4", [[1000, 1000, 6000, 3000]]),
        record_line("F000002", "Metal4", [[1000, 3300, 6000, 5300]])]}
    cases["blockage"] = {
        "records": [record_line("F000001", "Metal4", [[1000, 1000, 6000, 3000]])],
        "edit": ("import odb\n"
                 "odb.dbObstruction_create(block, block.getTech().findLayer('Metal4'),"
                 " 6200, 1000, 8000, 3000)\n")}
    path = folder / "cases.json"
    path.write_text(json.dumps(cases))
    return openroad_result("cases.py", folder / "block.toml", path, cwd=folder)


@pytest.mark.parametrize("case", list(EDITOR_CASES))
def test_fill_editor_checks_in_order(editor_outcomes, case):
    result = editor_outcomes[case]
    assert result["outcome"]["F000001"] == EDITOR_CASES[case][4]
    if EDITOR_CASES[case][4] == "applied":
        assert result["replayed"] != result["start"]
        assert result["undone"] == result["start"]
    else:
        assert result["replayed"] == result["start"]


def test_fill_editor_rejects_filler_too_close_to_existing_filler(editor_outcomes):
    assert editor_outcomes["existing filler"]["outcome"] == {
        "F000001": "applied", "F000002": "illegal: M4Fil.b"}


def test_fill_editor_rejects_filler_over_a_blockage(editor_outcomes):
    assert editor_outcomes["blockage"]["outcome"]["F000001"] == (
        "illegal: filler over a blockage or nofill area")


def test_fill_needs_no_netlist_edit(editor_outcomes):
    assert editor_outcomes["good"]["timing_edits"] == [[]]


# front-end fill

FRONT = {"Activ": {"gds": (1, 22), "space": 420, "outline": 420, "edge": 1500,
                   "sizes": {(5000, 5000), (5000, 2000), (2000, 5000), (2000, 2000)}},
         "GatPoly": {"gds": (5, 22), "space": 800, "outline": 800, "edge": 1100,
                     "sizes": {(5000, 5000), (5000, 1400), (1400, 5000), (1400, 1400)}}}
OUTLINES = [(4800, 7560, 6720, 11340), (24000, 7560, 25920, 11340)]


@pytest.fixture(scope="module")
def overlay(plain):
    import klayout.db as kdb

    folder, result = plain
    path = folder / "out" / "tiny.frontend_fill.gds"
    assert path.is_file(), "no front-end overlay in the output folder"
    layout = kdb.Layout()
    layout.read(str(path))
    found = {"cells": [cell.name for cell in layout.each_cell()], "layers": {}}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes = [shape.bbox() for shape in top.shapes(index).each()]
        scale = round(layout.dbu * 1000)
        found["layers"][(info.layer, info.datatype)] = [
            (b.left * scale, b.bottom * scale, b.right * scale, b.top * scale) for b in boxes]
    return found


def test_census_gives_the_front_end_start(plain):
    folder, result = plain
    front = result["census"]["frontend"]
    assert set(front["density"]) == {"Activ", "GatPoly"}
    assert front["out_of_limits"] == {"Activ": {"AFil.g": 1}, "GatPoly": {"GFil.g": 1}}


def test_overlay_is_one_cell_named_like_the_block_with_filler_only(overlay):
    assert overlay["cells"] == ["tiny"]
    assert set(overlay["layers"]) <= {FRONT["Activ"]["gds"], FRONT["GatPoly"]["gds"]}
    assert overlay["layers"].get(FRONT["Activ"]["gds"])


def test_activ_reaches_its_target(plain):
    folder, result = plain
    activ = result["figures"]["frontend"]["layers"]["Activ"]
    assert 0.36 <= activ["after"] <= 0.54
    assert "Activ" not in result["figures"]["frontend"]["out_of_limits"]["end"]


@pytest.mark.parametrize("layer", ["Activ", "GatPoly"])
def test_front_end_filler_keeps_its_distances(overlay, layer):
    rules = FRONT[layer]
    rects = overlay["layers"].get(rules["gds"], [])
    for index, rect in enumerate(rects):
        assert (rect[2] - rect[0], rect[3] - rect[1]) in rules["sizes"], rect
        assert min(rect[0], rect[1], 40000 - rect[2], 30000 - rect[3]) >= rules["edge"], rect
        for outline in OUTLINES:
            assert gap(rect, outline) >= rules["outline"], (rect, outline)
        for other in rects[index + 1:]:
            assert gap(rect, other) >= rules["space"], (rect, other)
    if layer == "GatPoly":
        for rect in rects:
            for activ in overlay["layers"].get(FRONT["Activ"]["gds"], []):
                assert gap(rect, activ) >= 1100, (rect, activ)


def test_front_end_rule_left_short_is_a_leftover(plain):
    folder, result = plain
    broken = result["figures"]["frontend"]["out_of_limits"]["end"]
    left = [item for item in result["leftovers"] if item["kind"] == "density"
            and item["objects"].get("layer") in broken]
    assert {item["objects"]["layer"] for item in left} == set(broken)
    assert all(item["blocker"] in ("unsupported", "no_space") for item in left)


# closing passes

@pytest.fixture(scope="module")
def closing_passes(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    return {reason: openroad_result("fill_closing.py", folder / "block.toml", "Metal2", reason,
                                    cwd=folder)
            for reason in ("closing: M2Fil.c", "closing: on a newly failing path")}


def density_leftovers(result):
    return [(item["objects"]["layer"], item["objects"]["rule"], item["blocker"])
            for item in result["leftovers"] if item["kind"] == "density"]


def test_filler_undone_for_a_deck_marker_is_not_drawn_again(closing_passes):
    result = closing_passes["closing: M2Fil.c"]
    banned = result["undone"]["rects"]
    assert [(item["layer"], item["status"]) for item in result["first"]] == [
        ("Metal2", "applied")]
    for rect in result["first"][0]["rects"]:
        for old in banned:
            assert gap(rect, old) >= 420, (rect, old)
    assert result["second"] == []


def test_density_left_short_by_a_deck_marker_is_left_once_with_rule(closing_passes):
    left = density_leftovers(closing_passes["closing: M2Fil.c"])
    assert left.count(("Metal2", "M2.j", "rule")) == 1
    assert len(left) == len(set((layer, rule) for layer, rule, _ in left))


def test_filler_undone_for_timing_is_drawn_again_farther_away(closing_passes):
    result = closing_passes["closing: on a newly failing path"]
    assert [item["layer"] for item in result["first"]] == ["Metal2"]
    keepout = result["first"][0]["keepout"]
    assert keepout and min(keepout.values()) >= 1000, keepout
    assert result["second"] == []
    assert not [item for item in density_leftovers(result) if item[0] == "Metal2"]


def test_suspect_at_the_stage_end_is_undone_and_its_tile_drawn_again(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    result = run_fill(folder, "--suspect", "F000002")
    suspect = next(r for r in result["records"] if r["id"] == "F000002")
    assert suspect["status"] == "undone" and suspect["reason"]
    assert "F000002" in result["forgotten"]
    assert len(result["stage_ends"]) >= 2
    again = [r for r in result["records"] if r["objects"] == suspect["objects"]
             and r["status"] == "applied"]
    assert len(again) == 1
