import json
import re

import pytest

import settings
import tiny_block
from conftest import openroad_result

GENERATED = re.compile(r"tf_(Via\d|TopVia\d)_(\d+)x(\d+)_o(m?\d+)_(m?\d+)"
                       r"_b(m?\d+)_(m?\d+)_(m?\d+)_(m?\d+)_t(m?\d+)_(m?\d+)_(m?\d+)_(m?\d+)")


def block_folder(tmp_path_factory, variant="routed", change=None):
    folder = tmp_path_factory.mktemp("vias")
    tiny_block.write(folder, variant)
    data = tiny_block.settings_data()
    if change:
        change(data)
    settings.write(folder, data)
    return folder


def run_vias(folder, *options):
    result = openroad_result("run_stage.py", folder / "block.toml", "vias",
                             folder / "changes.jsonl", *options, cwd=folder)
    result["records"] = [json.loads(line) for line in
                         (folder / "changes.jsonl").read_text().splitlines()[1:]]
    return result


@pytest.fixture(scope="module")
def plain(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    return folder, run_vias(folder, "--census")


def swaps(result, net=None):
    return [r for r in result["records"] if r["kind"] == "via_swap"
            and (net is None or r["expect"]["net"] == net)]


def replay(folder, *options, changes=None):
    return openroad_result("replay.py", folder / "block.toml", changes or folder / "changes.jsonl",
                           *options, cwd=folder)


def edited_list(folder, edit):
    lines = (folder / "changes.jsonl").read_text().splitlines()
    records = [json.loads(line) for line in lines[1:]]
    edit(records)
    path = folder / "edited.jsonl"
    path.write_text("\n".join([lines[0]] + [json.dumps(r) for r in records]) + "\n")
    return path


# the stage on the tiny block

def test_every_single_cut_via_becomes_a_swap(plain):
    folder, result = plain
    records = swaps(result)
    points = sorted(tuple(r["expect"]["point"]) for r in records)
    assert points == sorted([(5280, 9660), (6250, 10000), (6250, 13000), (24480, 13000),
                             (24480, 9660), (25450, 10000)])
    assert result["finished"] != result["start"]
    assert result["figures"]["start"]["vias"] == 6
    assert result["figures"]["end"]["multi"] == 6


def test_swap_records_have_the_documented_fields(plain):
    folder, result = plain
    for record in swaps(result):
        assert re.fullmatch(r"V\d{6}", record["id"])
        assert record["stage"] == "vias"
        assert record["status"] == "applied"
        net = record["expect"]["net"]
        assert record["objects"]["net"] == net
        assert record["objects"]["layer"] in ("Via1", "Via2")
        assert record["objects"]["point"] == record["expect"]["point"]
        assert record["expect"]["via"] in ("Via1_YX", "Via2_YX")
        assert record["after"]["cuts"] == 2
        assert record["after"]["via"] != record["expect"]["via"]
        assert record["nets"] == [net]
        assert net in record["affected_nets"]
        assert set(record["timing"]) == {"func/slow"}


def test_generated_vias_are_named_from_their_parameters(plain):
    folder, result = plain
    generated = [r for r in swaps(result) if "params" in r["after"]]
    assert generated
    for record in generated:
        params = record["after"]["params"]
        numbers = [params["origin"], params["bottom_enclosure"], params["bottom_offset"],
                   params["top_enclosure"], params["top_offset"]]
        parts = [str(v).replace("-", "m") for pair in numbers for v in pair]
        expected = (f"tf_{params['cut']}_{params['rows']}x{params['columns']}"
                    f"_o{parts[0]}_{parts[1]}_b{'_'.join(parts[2:6])}_t{'_'.join(parts[6:10])}")
        assert record["after"]["via"] == expected
        assert GENERATED.fullmatch(record["after"]["via"])
        assert {params["rows"], params["columns"]} == {1, 2}


def test_census_is_a_dry_run(plain):
    folder, result = plain
    assert result["after_census"] == result["start"]
    census = result["census"]
    for key in ("vias", "single", "multi", "multi_pct", "by_layer", "by_master",
                "single_at_pins", "doublable", "reachable_pct", "dont_touch_single",
                "blocked_by", "kit_vias_screened_out", "rounds", "seconds"):
        assert key in census, key
    assert census["vias"] == 6 and census["single"] == 6
    assert census["doublable"] == 6


def test_census_lists_the_kit_via_that_fails_enclosure(plain):
    folder, result = plain
    screened = result["census"]["kit_vias_screened_out"]
    assert "Via1_DC2L" in json.dumps(screened)
    assert "V1.c" in json.dumps(screened)


def test_stage_end_is_called(plain):
    folder, result = plain
    assert result["stage_ends"] == ["vias"]


# replay and undo

def test_replay_on_the_same_block_is_identical(plain):
    folder, result = plain
    replayed = replay(folder, "--undo")
    assert set(replayed["outcome"].values()) == {"applied"}
    assert replayed["start"] == result["start"]
    assert replayed["replayed"] == result["finished"]
    assert replayed["undone"] == result["start"]


def test_replay_rejects_a_via_of_another_master(plain):
    folder, result = plain
    target = swaps(result, "in")[0]["id"]

    def edit(records):
        for record in records:
            if record["id"] == target:
                record["expect"]["via"] = "Via1_XX"
    outcome = replay(folder, changes=edited_list(folder, edit))["outcome"]
    assert outcome[target] == "via moved"
    assert [v for k, v in outcome.items() if k != target] == ["applied"] * 5


def test_replay_rejects_a_via_at_another_point(plain):
    folder, result = plain
    target = swaps(result, "in")[0]["id"]

    def edit(records):
        for record in records:
            if record["id"] == target:
                record["expect"]["point"] = [5280, 9000]
                record["objects"]["point"] = [5280, 9000]
    assert replay(folder, changes=edited_list(folder, edit))["outcome"][target] == "via moved"


def test_replay_rejects_records_of_a_missing_net(plain):
    folder, result = plain
    outcome = replay(folder, "--edit", "block.findNet('mid').rename('mid_renamed')")["outcome"]
    for record in swaps(result):
        expected = "net missing" if record["expect"]["net"] == "mid" else "applied"
        assert outcome[record["id"]] == expected


def test_replay_rejects_a_via_that_is_no_longer_legal(plain):
    folder, result = plain
    record = next(r for r in swaps(result) if r["expect"]["point"] == list(tiny_block.MID_VIA2))
    x, y = tiny_block.MID_VIA2
    # a Metal3 blockage 0.1 um beyond the old via's metal on every side
    edit = ("import odb\n"
            "layer = block.getTech().findLayer('Metal3')\n"
            f"odb.dbObstruction_create(block, layer, {x - 900}, {y + 245}, {x + 900}, {y + 600})\n"
            f"odb.dbObstruction_create(block, layer, {x - 900}, {y - 600}, {x + 900}, {y - 245})\n"
            f"odb.dbObstruction_create(block, layer, {x - 900}, {y - 245}, {x - 345}, {y + 245})\n"
            f"odb.dbObstruction_create(block, layer, {x + 345}, {y - 245}, {x + 900}, {y + 245})\n")
    outcome = replay(folder, "--edit", edit)["outcome"]
    assert outcome[record["id"]].startswith("illegal: "), outcome[record["id"]]
    assert outcome[record["id"]] != "illegal: "


def test_dependent_of_a_rejected_record_is_rejected(plain):
    folder, result = plain
    first, second = swaps(result, "mid")[:2]

    def edit(records):
        for record in records:
            if record["id"] == first["id"]:
                record["expect"]["via"] = "Via1_XX"
            if record["id"] == second["id"]:
                record["depends_on"] = [first["id"]]
    outcome = replay(folder, changes=edited_list(folder, edit))["outcome"]
    assert outcome[first["id"]] == "via moved"
    assert outcome[second["id"]] != "applied"


# neighbours, clocks, dont-touch, timing

# probe nets beside mid's Metal3 run (12900 to 13100 in y), whose reach is 4.2 um
PROBES = {
    "inside": "+ ROUTED Metal3 ( 10000 17300 ) ( 14000 * )",
    "outside": "+ ROUTED Metal3 ( 15000 17500 ) ( 19000 * )",
    "below_layer": "+ ROUTED Metal2 ( 10000 13600 ) ( 18000 * )",
    "diagonal": "+ ROUTED Metal3 ( 25500 12000 ) ( 30000 * )",
}


def add_nets(folder, nets):
    path = folder / "tiny.def"
    text = path.read_text()
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(nets)} ;", text, flags=re.M)
    lines = "".join(f"  - {name} {route} ;\n" for name, route in nets.items())
    path.write_text(text.replace("END NETS", lines + "END NETS"))


def test_affected_nets_are_the_nets_facing_the_net_on_its_layer_within_reach(tmp_path_factory):
    folder = block_folder(tmp_path_factory, "neighbour")
    add_nets(folder, PROBES)
    result = run_vias(folder)
    records = swaps(result, "mid")
    assert len(records) == 4
    near = next(r for r in records if r["expect"]["point"] == list(tiny_block.MID_VIA2))
    far = next(r for r in records if r["expect"]["point"] == [6250, 13000])
    named = set(near["affected_nets"])

    # every record of a net in one batch names the same nets
    assert all(set(r["affected_nets"]) == named for r in records)
    assert set(far["affected_nets"]) == named

    # side runs 0.3 um from the run's east end, inside 4.1 um, outside 4.3 um
    assert {"mid", "side", "inside"} <= named, sorted(named)
    assert "outside" not in named
    # 0.4 um from the Metal3 run in plan, but on Metal2 and facing none of mid's Metal2
    assert "below_layer" not in named
    # within the reach of the run's east end, but off both of its projections
    assert "diagonal" not in named
    # out's Metal2 faces mid's Metal2 0.68 um away
    assert "out" in named
    for record in swaps(result):
        if record["expect"]["net"] != "mid":
            assert not {"inside", "outside", "below_layer", "diagonal"} & set(
                record["affected_nets"]), record["id"]


def test_clock_net_vias_are_candidates_and_timed(tmp_path_factory):
    folder = block_folder(tmp_path_factory, "clock")
    result = run_vias(folder)
    clock = swaps(result, "mid")
    assert len(clock) == 4
    assert {r["id"] for r in clock} <= set(result["asked"])


def test_dont_touch_net_keeps_its_vias(tmp_path_factory):
    folder = block_folder(tmp_path_factory,
                          change=lambda d: d["block"].update(dont_touch=["mid"]))
    result = run_vias(folder)
    assert swaps(result, "mid") == []
    left = [item for item in result["leftovers"] if item["objects"].get("net") == "mid"]
    assert len(left) == 4
    assert {item["blocker"] for item in left} == {"dont_touch"}
    assert all(item["detail"] for item in left)


def test_refused_swap_is_undone_and_left_for_timing(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    result = run_vias(folder, "--refuse", "V000001")
    refused = next(r for r in result["records"] if r["id"] == "V000001")
    assert refused["status"] == "undone"
    assert refused["reason"].startswith("timing")
    assert refused["timing"]["func/slow"]["setup"] == pytest.approx(-0.01)
    left = [item for item in result["leftovers"]
            if item["objects"].get("point") == refused["expect"]["point"]]
    assert [item["blocker"] for item in left] == ["timing"]
    assert result["figures"]["end"]["multi"] == 5


def test_swaps_depend_on_earlier_records_of_their_net(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    result = run_vias(folder, "--earlier", "mid")
    for record in swaps(result):
        expected = ["A000001"] if record["expect"]["net"] == "mid" else []
        assert record["depends_on"] == expected


def test_flop_clock_pin_via_is_counted_and_redrawn_beside_its_cut(tmp_path_factory):
    folder = block_folder(tmp_path_factory, "flop")
    result = run_vias(folder, "--census")
    assert result["census"]["single_at_pins"]["sg13g2_dfrbpq_1/CLK"] == {"single": 1,
                                                                          "doublable": 1}
    records = [r for r in result["records"] if r["objects"]["net"] == "clk"]
    assert len(records) == 1, records
    record = records[0]
    assert record["kind"] == "via_redraw" and record["status"] == "applied"
    assert record["objects"]["via"] == "Via1_XX"
    assert record["objects"]["point"] == [18720, 16800]
    assert record["expect"]["wires"] and record["after"]["wires"]
    assert record["after"]["cuts"] == 2
    assert record["id"] in result["asked"]
    assert not [item for item in result["leftovers"] if item["objects"].get("net") == "clk"]

    # the pin's line has no room, so the pair lies beside it and still overlaps the old cut
    params = record["after"]["params"]
    assert params["cut"] == "Via1" and {params["rows"], params["columns"]} == {1, 2}
    across, along = (1, 0) if params["rows"] == 1 else (0, 1)
    assert abs(params["origin"][across]) in (20, 45, 70), params
    centres = [params["origin"][along] + sign * 205 for sign in (-1, 1)]
    assert min(abs(centre) for centre in centres) < 190, params


def test_second_cut_runs_along_the_wire(plain):
    folder, result = plain
    west_end = next(r for r in swaps(result) if r["expect"]["point"] == [6250, 13000])
    east_end = next(r for r in swaps(result) if r["expect"]["point"] == list(tiny_block.MID_VIA2))
    for record, sign in ((west_end, 1), (east_end, -1)):
        params = record["after"].get("params")
        assert params, f"{record['after']['via']} is a kit via; the run's direction is unknown"
        assert params["origin"][1] == 0 and params["origin"][0] * sign > 0, params


def test_suspect_at_the_stage_end_is_undone_and_left_for_timing(tmp_path_factory):
    folder = block_folder(tmp_path_factory)
    result = run_vias(folder, "--suspect", "V000002")
    suspect = next(r for r in result["records"] if r["id"] == "V000002")
    assert suspect["status"] == "undone" and suspect["reason"]
    assert "V000002" in result["forgotten"]
    assert result["stage_ends"] == ["vias", "vias"]
    left = [item for item in result["leftovers"]
            if item["objects"].get("point") == suspect["expect"]["point"]]
    assert [item["blocker"] for item in left] == ["timing"]


# the one-candidate screen of replay against the batch screen

def kit_rule(cut, name):
    import tomllib

    return tomllib.loads(settings.KIT_RULES.read_text())["via"][cut][name]["value"]


def pair_cuts(record):
    params = record["after"]["params"]
    x, y = record["expect"]["point"]
    width, height = params["cut_size"]
    step_x = (width + params["cut_spacing"][0]) * (params["columns"] - 1) / 2
    step_y = (height + params["cut_spacing"][1]) * (params["rows"] - 1) / 2
    centres = [(x + params["origin"][0] + sign * step_x, y + params["origin"][1] + sign * step_y)
               for sign in (-1, 1)]
    return [(cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2)
            for cx, cy in centres]


def cut_gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def special_cuts(folder, layer, boxes):
    path = folder / "tiny.def"
    rects = "".join(f"\n    + RECT {layer} ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for b in boxes)
    text = path.read_text()
    assert "( * VDD ) + USE POWER" in text
    path.write_text(text.replace("( * VDD ) + USE POWER", "( * VDD ) + USE POWER" + rects, 1))


# two VDD cuts north of mid's Via2 pair: the first sits 0.23 um from both new cuts, the
# second 0.25 um above the first and out of the new cuts' reach
CROWD = [(24180, 13325, 24370, 13515), (24180, 13765, 24370, 13955)]


def test_replay_rejects_a_pair_that_crowds_an_existing_cut(plain, tmp_path_factory):
    folder, result = plain
    record = next(r for r in swaps(result) if r["expect"]["point"] == list(tiny_block.MID_VIA2))
    assert record["objects"]["layer"] == "Via2"
    within = kit_rule("Via2", "adjacent_within") * 1000
    spacing = kit_rule("Via2", "adjacent_space") * 1000
    count = kit_rule("Via2", "adjacent_cuts")
    new = pair_cuts(record)
    first, second = CROWD

    # the first cut gets three neighbours, the new two 0.23 um away and the second
    around = [cut_gap(first, box) for box in (*new, second)]
    assert len([gap for gap in around if gap < within]) >= count
    assert min(around) < spacing
    # each new cut counts its partner and the first cut, one short of the rule's count
    for box in new:
        assert kit_rule("Via2", "cut_space") * 1000 <= cut_gap(box, first) < within
        assert cut_gap(box, second) >= within
    # before the swap the first cut had two neighbours, the old cut and the second
    x, y = tiny_block.MID_VIA2
    assert cut_gap(first, (x - 95, y - 95, x + 95, y + 95)) < within
    assert 2 < count

    edited = block_folder(tmp_path_factory)
    special_cuts(edited, "Via2", CROWD)
    outcome = replay(edited, changes=folder / "changes.jsonl")["outcome"]
    assert outcome[record["id"]] == "illegal: Via2 SPACING ADJACENTCUTS", outcome
    assert [v for k, v in outcome.items() if k != record["id"]] == ["applied"] * 5

    # the stage on the same block places no such pair there
    again = run_vias(edited)
    placed = [r for r in swaps(again) if r["expect"]["point"] == list(tiny_block.MID_VIA2)]
    assert all(r["after"]["via"] != record["after"]["via"] for r in placed), placed
    for other in placed:
        near = [gap for gap in [cut_gap(first, box) for box in (*pair_cuts(other), second)]
                if gap < within]
        assert len(near) < count or min(near) >= spacing, other["after"]["via"]


def screen_cases():
    x, y = tiny_block.MID_VIA2
    here = {"net": "mid", "point": [x, y]}
    cases = [{"name": f"bare {net} {vx} {vy}", "net": net, "point": [vx, vy]}
             for net, vx, vy in (("in", 5280, 9660), ("mid", 6250, 10000),
                                 ("mid", 6250, 13000), ("mid", 24480, 9660),
                                 ("out", 25450, 10000), ("mid", x, y))]

    # another net's cut east of and north of the old cut, across the kit's 0.22 um
    for gap in (150, 200, 219, 220, 260, 300):
        cases.append({**here, "name": f"cut east {gap}", "shapes": [
            ["Via2", "out", "via", [x + 95 + gap, y - 95, x + 285 + gap, y + 95]]]})
        cases.append({**here, "name": f"cut north {gap}", "shapes": [
            ["Via2", "out", "via", [x - 300, y + 95 + gap, x - 110, y + 285 + gap]]]})

    # an existing cut crowded by the pair, and a new cut crowded by existing ones
    cases.append({**here, "name": "adjacent existing",
                  "shapes": [["Via2", "VDD", "special", list(box)] for box in CROWD]})
    cases.append({**here, "name": "adjacent new", "shapes": [
        ["Via2", "VDD", "special", list(CROWD[0])],
        ["Via2", "VDD", "special", [24180, 12485, 24370, 12675]]]})

    # another net's metal above the Metal3 run and beside the Metal2 run
    for gap in (150, 200, 210, 250, 300):
        cases.append({**here, "name": f"metal3 north {gap}", "shapes": [
            ["Metal3", "out", "wire", [23000, 13100 + gap, 26000, 13300 + gap]]]})
        cases.append({**here, "name": f"metal2 east {gap}", "shapes": [
            ["Metal2", "out", "wire", [24580 + gap, 11000, 24780 + gap, 15000]]]})

    # a pin of another net, and a macro's obstruction, above the Metal3 run
    for gap in (200, 250):
        cases.append({**here, "name": f"pin north {gap}", "shapes": [
            ["Metal3", "out", "pin", [24000, 13100 + gap, 24600, 13300 + gap]]]})
        cases.append({**here, "name": f"obstruction north {gap}", "shapes": [
            ["Metal3", "macro_b", "obs", [23000, 13100 + gap, 26000, 13300 + gap]]]})

    # a macro outline and the die edge east of the via, the die edge north of it
    for edge in (24600, 24700, 24800):
        cases.append({**here, "name": f"macro east {edge}", "shapes": [
            ["@cells", "macro_a", "cell", [edge, 11000, 30000, 15000]]]})
        cases.append({**here, "name": f"die east {edge}", "die": [0, 0, edge, 30000]})
    cases.append({**here, "name": "die north", "die": [0, 0, 40000, 13200]})
    return cases


def test_one_candidate_screen_agrees_with_the_batch_screen(plain):
    folder, _ = plain
    cases = screen_cases()
    results = openroad_result("screen_pairs.py", folder / "block.toml", json.dumps(cases),
                              cwd=folder)["results"]
    assert {item["case"] for item in results} == {case["name"] for case in cases}

    # no case holds an exact diagonal tie, which the one-candidate screen leaves to check
    differ = [item for item in results if item["check"] != item["alone"]]
    assert not differ, differ[:5]

    # each group of cases has legal variants and variants refused for its own rule
    expected = {"cut": "cut_spacing", "adjacent": "adjacent_cuts", "metal": "spacing",
                "pin": "pin", "obstruction": "macro", "macro": "macro", "die": "die"}
    for group, reason in expected.items():
        mine = [item for item in results if item["case"].startswith(group)]
        assert any(item["check"] for item in mine), group
        assert any(item["reason"] == reason for item in mine), group
    crowded = [item for item in results if item["case"] == "adjacent existing"
               and item["reason"] == "adjacent_cuts"]
    assert crowded
