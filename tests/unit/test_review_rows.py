import json
import os
import tomllib
from pathlib import Path

import klayout.db as kdb
import pytest

import divider_block
import routable_block
import settings
import tiny_block
from conftest import ROOT, need_tool, openroad_result

RULES = tomllib.loads((ROOT / "trefoil" / "kit" / "sg13g2.rules.toml").read_text())
UM = 1000
DIE_AREA = routable_block.DIE[0] * routable_block.DIE[1]
DRC_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
    "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"


def rule(section, name, key):
    return RULES[section][name][key]["value"]


def layer_region(nets, layer):
    """{net: merged region} of the nets' shapes on one layer."""
    found = {}
    for name, net in nets.items():
        region = kdb.Region()
        for row in net["shapes"]:
            if row[0] == layer:
                region.insert(kdb.Box(*row[1:]))
        if not region.is_empty():
            found[name] = region.merged()
    return found


def fill_region(rects, layer):
    region = kdb.Region()
    for row in rects:
        if row[0] == layer:
            region.insert(kdb.Box(*row[1:]))
    return region.merged()


def changed_nets(before, after):
    return sorted(name for name in set(before) | set(after)
                  if before.get(name, {}).get("digest") != after.get(name, {}).get("digest"))


def by_id(rows):
    return {row["id"]: row for row in rows}


# nets that a router call moves

@pytest.fixture(scope="module")
def neighbour(tmp_path_factory):
    """mid rerouted by the router beside out, whose Metal1 jog comes too close to a supply
    rail, so that the router rips out up although nobody asked for it. Once as it is, and
    once with out dont-touch."""
    root = tmp_path_factory.mktemp("neighbour")
    routable_block.write_settings(root, "fillers+out_jog")
    return {mode: openroad_result("reroute_rows.py", root / "block.toml", "neighbour",
                                  "--guides", "out", *extra, cwd=root)
            for mode, extra in (("plain", ()), ("dont_touch", ("--dont-touch", "out")))}


def test_router_call_moves_the_planted_neighbour(neighbour):
    result = neighbour["plain"]
    assert changed_nets(result["start"], result["routed"]) == ["mid", "out"], result["route"]


def test_every_net_that_the_router_moved_is_in_its_result(neighbour):
    result = neighbour["plain"]
    moved = changed_nets(result["start"], result["routed"])
    assert set(moved) <= set(result["route"]["moved"]), result["route"]


def test_every_moved_net_is_in_a_record_of_the_batch(neighbour):
    result = neighbour["plain"]
    records = [row for row in result["records"] if row["status"] == "applied"]
    named = {net for row in records for net in row["nets"]}
    assert set(changed_nets(result["start"], result["routed"])) <= named, records
    member = records[0]
    assert member["nets"] == ["mid"]
    for row in records[1:]:
        assert member["id"] in row["depends_on"], row


def test_undoing_the_member_undoes_the_whole_batch(neighbour):
    result = neighbour["plain"]
    assert changed_nets(result["start"], result["undone"]) == []
    assert all(row["status"] == "undone" for row in result["after_undo"]), result["after_undo"]


def test_batch_that_left_a_neighbour_open_is_undone_as_a_unit(neighbour):
    batch = neighbour["plain"]["batch"]
    assert batch["blocker"] == "router", batch
    assert changed_nets(neighbour["plain"]["start"], batch["blocks"]) == []
    assert not [row for row in batch["records"] if row["status"] == "applied"]


def test_dont_touch_neighbour_never_moves(neighbour):
    result = neighbour["dont_touch"]
    assert "out" not in result["route"]["moved"], result["route"]
    assert "out" not in changed_nets(result["start"], result["routed"])
    assert "out" not in changed_nets(result["start"], result["batch"]["blocks"])
    assert changed_nets(result["start"], result["batch"]["blocks"]) == ["mid"]
    applied = [row for row in result["batch"]["records"] if row["status"] == "applied"]
    assert all("out" not in row["nets"] for row in applied), applied


# closing undoes a reroute whose space later stages used

@pytest.fixture(scope="module")
def layers(tmp_path_factory):
    """mid takes a detour at y = 25 um, the router straightens it, second cuts and fill
    follow, and closing's first stage end names the reroute."""
    need_tool("klayout")
    if not DRC_DECK.is_file():
        pytest.fail(f"the kit's DRC deck {DRC_DECK} is missing")
    root = tmp_path_factory.mktemp("layers")
    data = tiny_block.settings_data()
    data["kit"]["drc_deck"] = str(DRC_DECK)
    routable_block.write_settings(root, "fillers+detour", data)
    return openroad_result("reroute_rows.py", root / "block.toml", "layers", cwd=root,
                           timeout=600)


def test_reroute_frees_the_corridor_and_fill_takes_it(layers):
    assert changed_nets(layers["start"], layers["rerouted"]) == ["mid"]
    reroute = by_id(layers["reroute"])["A000001"]
    assert reroute["status"] == "applied" and reroute["kind"] == "reroute"
    old = layer_region({"mid": layers["start"]["mid"]}, "Metal3")["mid"]
    new = layer_region({"mid": layers["rerouted"]["mid"]}, "Metal3")["mid"]
    assert (old & new).is_empty()
    fill = fill_region(layers["after_fill"]["fill"], "Metal3")
    assert not (fill & old).is_empty(), "no fill in the corridor that the reroute freed"


def test_undo_of_the_reroute_cascades_to_the_second_cuts_on_its_wire(layers):
    records = by_id(layers["records"])
    assert records["A000001"]["status"] == "undone"
    cuts = [row for row in layers["records"] if row["stage"] == "vias" and "mid" in row["nets"]]
    assert cuts, "no second cut on the rerouted wire"
    for row in cuts:
        assert "A000001" in row["depends_on"], row
        assert row["status"] == "undone", row
    assert "mid" not in changed_nets(layers["start"], layers["closed"]["nets"])


@pytest.mark.parametrize("layer", ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
def test_no_short_or_spacing_error_is_left_after_the_undo(layers, layer):
    nets = layer_region(layers["closed"]["nets"], layer)
    fill = fill_region(layers["closed"]["fill"], layer)
    every = kdb.Region()
    for region in nets.values():
        every += region
    every.merge()
    assert (fill & every).is_empty(), f"{layer} fill shorts to a wire"
    space = round(rule("fill", layer, "space_to_metal") * UM)
    assert fill.separation_check(every, space).is_empty(), f"{layer} fill within {space} nm"
    names = sorted(nets)
    space = round(rule("layer", layer, "space") * UM)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            assert (nets[first] & nets[second]).is_empty(), (layer, first, second)
            assert nets[first].separation_check(nets[second], space).is_empty(), \
                (layer, first, second)


@pytest.mark.parametrize("cut", ["Via1", "Via2"])
def test_no_cut_spacing_error_is_left_after_the_undo(layers, cut):
    nets = layer_region(layers["closed"]["nets"], cut)
    space = round(rule("via", cut, "cut_space") * UM)
    names = sorted(nets)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            assert nets[first].separation_check(nets[second], space).is_empty(), \
                (cut, first, second)


def test_density_is_reestablished_where_fill_was_removed(layers):
    removed = set()
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        before = fill_region(layers["after_fill"]["fill"], layer)
        after = fill_region(layers["closed"]["fill"], layer)
        if not (before - after).is_empty():
            removed.add(layer)
    assert removed, "closing removed no fill, so the case proves nothing"
    # Metal1 is left out, because the cells' own Metal1 counts there and the wires
    # alone do not give its density
    short = {}
    for layer in sorted(removed - {"Metal1"}):
        minimum = rule("density", layer, "global_min")
        for state in ("after_fill", "closed"):
            nets = layer_region(layers[state]["nets"], layer)
            metal = fill_region(layers[state]["fill"], layer)
            for region in nets.values():
                metal += region
            density = 100.0 * metal.merged().area() / DIE_AREA
            if state == "after_fill":
                assert density >= minimum, (layer, density)
            elif density < minimum:
                short[layer] = round(density, 2)
    assert not short, f"density below the minimum after the undo, in %: {short}"


# a change on the generated clock's source branch

# the detour of core_clk costs the hold check at u_bus/D about 24 ps
HOLD_START = 0.010


def start_slack(result, check):
    return result["start"]["scenes"]["func/slow"]["start"][f"{check}_wns"]


@pytest.fixture(scope="module")
def divided(tmp_path_factory):
    root = tmp_path_factory.mktemp("divided")
    divider_block.write_settings(root / "target", "detour")
    loose = divider_block.write_settings(root / "loose", hold_delay=0.1)
    measured = openroad_result("judge_probe.py", loose, cwd=root)
    tight = divider_block.write_settings(
        root / "tight", hold_delay=0.1 + HOLD_START - start_slack(measured, "hold"))
    changes = root / "detour.jsonl"
    openroad_result("antenna_records.py", tight, root / "target" / "block.toml", "reroute",
                    changes, "--net", "core_clk", cwd=root)
    return {mode: openroad_result("judge_probe.py", tight, "--changes", changes,
                                  "--stage-end", "antenna", *extra, cwd=root)
            for mode, extra in (("timed", ()), ("untimed", ("--untimed",)))}


def test_bus_endpoint_passes_at_the_start_by_the_planned_hold_slack(divided):
    assert start_slack(divided["timed"], "hold") == pytest.approx(HOLD_START, abs=0.002)


def test_change_on_the_source_branch_is_refused_by_the_bus_endpoint_hold(divided):
    verdict = divided["timed"]["verdicts"]["A000001"]
    assert verdict["deltas"]["func/slow"]["hold"] < -HOLD_START, verdict
    assert not verdict["ok"], verdict
    assert "u_bus/D" in verdict["reason"] and "hold" in verdict["reason"], verdict


def test_tracing_names_the_source_branch_and_blames_its_record(divided):
    end = divided["untimed"]["stage_end"]
    failing = [item for item in end["new_failures"]
               if item["endpoint"] == "u_bus/D" and item["check"] == "hold"]
    assert failing, end
    assert failing[0]["now"] < 0, failing[0]
    assert "core_clk" in failing[0]["nets"], failing[0]
    assert end["suspects"] == ["A000001"], end


# fill that only the grounded extraction sees

SETUP_START = 0.004


def fill_changes(path):
    """Metal3 filler above and below mid's Metal3 run, 0.42 um away (M3Fil.c)."""
    rects = []
    for y0, y1 in ((13520, 18520), (7480, 12480)):
        x = 6900
        while x + 1000 <= 23900:
            rects.append([x, y0, min(x + 5000, 23900), y1])
            x = rects[-1][2] + 420
    window = [0, 0, *routable_block.DIE]
    record = {"id": "F000001", "stage": "fill", "kind": "fill",
              "objects": {"layer": "Metal3", "window": window},
              "expect": {"layer": "Metal3", "window": window, "keepout": {}},
              "after": {"rects": rects}, "nets": [], "affected_nets": ["mid"]}
    header = {"kind": "header", "format": "trefoil-changes/1", "block": "tiny", "dbu": UM,
              "start_digest": ""}
    path.write_text(json.dumps(header) + "\n" + json.dumps(record) + "\n")
    return path


def output_case(folder, output_delay):
    tiny_block.write(folder)
    (folder / "tiny.sdc").write_text(tiny_block.SDC.replace(
        "set_output_delay 0.2", f"set_output_delay {output_delay:.6f}"))
    return settings.write(folder, tiny_block.settings_data())


@pytest.fixture(scope="module")
def coupled(tmp_path_factory):
    root = tmp_path_factory.mktemp("coupled")
    changes = fill_changes(root / "fill.jsonl")
    measured = openroad_result("judge_probe.py", output_case(root / "loose", 0.2), cwd=root)
    tight = output_case(root / "tight", 0.2 + start_slack(measured, "setup") - SETUP_START)
    return {mode: openroad_result("judge_probe.py", tight, "--changes", changes,
                                  "--stage-end", "fill", *extra, cwd=root)
            for mode, extra in (("timed", ()), ("untimed", ("--untimed",)))}


def test_endpoint_passes_at_the_start_by_the_planned_setup_slack(coupled):
    assert start_slack(coupled["timed"], "setup") == pytest.approx(SETUP_START, abs=0.002)


def test_fill_blind_table_sees_no_cost_and_no_failure(coupled):
    end = coupled["untimed"]
    scenes = end["start"]["scenes"]["func/slow"]
    assert scenes["fill"]["setup_wns"] == pytest.approx(start_slack(end, "setup"), abs=1e-6)
    blind = [item for item in end["stage_end"]["new_failures"] if item["parasitics"] == "blind"]
    assert blind == [], blind


def test_fill_aware_table_refuses_the_fill(coupled):
    verdict = coupled["timed"]["verdicts"]["F000001"]
    assert verdict["deltas"]["func/slow"]["setup"] < -SETUP_START, verdict
    assert not verdict["ok"], verdict


def test_fill_aware_stage_end_fails_the_endpoint_and_blames_the_fill(coupled):
    end = coupled["untimed"]["stage_end"]
    grounded = [item for item in end["new_failures"]
                if item["parasitics"] == "grounded" and item["endpoint"] == "out"]
    assert grounded and grounded[0]["check"] == "setup", end
    assert grounded[0]["now"] < 0 <= grounded[0]["start"], grounded[0]
    assert "mid" in grounded[0]["nets"]
    assert end["suspects"] == ["F000001"], end
