import os
from pathlib import Path
from types import SimpleNamespace

import pytest

from trefoil.errors import CheckFailed
from trefoil.stages import antenna

REPORT = """Net: long_0
  Pin:   r_dst_0/D (sg13g2_dfrbpq_1)
    Layer: Metal1
      Partial area ratio:    0.02
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:    0.02
      Required ratio:  200.00 (Cumulative area) 

    Layer: Via1
      Partial area ratio:    0.15
      Required ratio:   20.00 (Gate area) 
      Cumulative area ratio:    0.15
      Required ratio:    0.00 (Cumulative area) 

    Layer: Metal2
      Partial area ratio:  247.40
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  247.42
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Partial area ratio: 1114.02
      Required ratio:    0.00 (Side area) 
      Cumulative area ratio: 1115.03
      Required ratio:    0.00 (Cumulative side area) 

Net: short_1
  Pin:   u7/A (sg13g2_buf_1)
    Layer: Metal1
      Partial area ratio:    3.10
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:    3.10
      Required ratio:  200.00 (Cumulative area) 

"""


def write(tmp_path, text):
    path = tmp_path / "antenna.rpt"
    path.write_text(text)
    return path


# the checker's report

def test_report_gives_every_ratio_and_flags_violations(tmp_path):
    nets, masters = antenna.parse_report(write(tmp_path, REPORT))
    assert set(nets) == {"long_0", "short_1"}
    assert masters == {"r_dst_0/D": "sg13g2_dfrbpq_1", "u7/A": "sg13g2_buf_1"}
    metal2 = nets["long_0"]["r_dst_0/D"]["Metal2"]
    assert metal2["CAR"] == (247.42, 200.0, True)
    assert metal2["PAR"] == (247.40, 0.0, False)
    assert metal2["PSR"][2] is False and metal2["CSR"][2] is False
    assert nets["long_0"]["r_dst_0/D"]["Via1"]["PAR"] == (0.15, 20.0, False)
    violated = [(net, pin, layer, basis) for net, pins in nets.items()
                for pin, layers in pins.items() for layer, ratios in layers.items()
                for basis, (_, _, flag) in ratios.items() if flag]
    assert violated == [("long_0", "r_dst_0/D", "Metal2", "CAR")]


@pytest.mark.parametrize("line", ["      Required ratio:  200.00 (Surface area) ",
                                  "    Layer Metal2",
                                  "WARNING: something the parser does not know"])
def test_report_line_of_another_form_fails(tmp_path, line):
    lines = REPORT.splitlines()
    lines.insert(9, line)
    with pytest.raises(CheckFailed) as caught:
        antenna.parse_report(write(tmp_path, "\n".join(lines)))
    assert ":10" in str(caught.value)


def test_missing_report_fails(tmp_path):
    with pytest.raises(CheckFailed):
        antenna.parse_report(tmp_path / "absent.rpt")


# the stricter copy of the kit's deck

KIT_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
    "klayout" / "tech" / "drc" / "rule_decks" / "antenna.drc"


def kit_deck():
    if not KIT_DECK.is_file():
        pytest.fail(f"the kit's antenna deck {KIT_DECK} is missing")
    return KIT_DECK


def test_strict_copy_makes_its_three_edits(tmp_path):
    source = kit_deck().read_text()
    copy = antenna.strict_deck(kit_deck(), tmp_path, 0.16).read_text()
    assert copy != source
    assert "area(d) > 0.16 ? 1 : 0" in source and "area(d) > 0.16 ? 1 : 0" not in copy
    assert '"d" => diode' in copy
    assert "area(d) > 0.16 ? 0 : area(" in copy
    assert source == kit_deck().read_text(), "the kit's deck was written"


@pytest.mark.parametrize("missing", ["area(d) > 0.16 ? 1 : 0", "{ var =>", "area(#{var}) / area"])
def test_strict_copy_fails_when_the_deck_lacks_a_text(tmp_path, missing):
    deck = tmp_path / "changed.drc"
    deck.write_text(kit_deck().read_text().replace(missing, "changed"))
    with pytest.raises(CheckFailed):
        antenna.strict_deck(deck, tmp_path, 0.16)


# the diode budget's denominator

class Master:
    def __init__(self, name, kind, width, height=3780, block=False):
        self.name, self.kind, self.width, self.height, self.block = name, kind, width, height, block

    def getName(self):
        return self.name

    def getType(self):
        return self.kind

    def getWidth(self):
        return self.width

    def getHeight(self):
        return self.height

    def isBlock(self):
        return self.block


class Inst:
    def __init__(self, name, master, x=0, y=7560, orient="R0"):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient

    def getName(self):
        return self.name

    def getMaster(self):
        return self.master

    def getLocation(self):
        return (self.x, self.y)

    def getOrient(self):
        return self.orient


def test_cell_area_leaves_out_fill_decap_tap_end_cells_macros_and_pads():
    insts = [Inst("u1", Master("sg13g2_buf_1", "CORE", 1920)),
             Inst("u2", Master("sg13g2_dfrbpq_1", "CORE", 11040)),
             Inst("f1", Master("sg13g2_fill_2", "CORE_SPACER", 960)),
             Inst("d1", Master("sg13g2_decap_4", "CORE_SPACER", 1920)),
             Inst("t1", Master("tap", "CORE_WELLTAP", 960)),
             Inst("e1", Master("end", "ENDCAP", 960)),
             Inst("m1", Master("RM_IHPSG13_1P_256x32", "BLOCK", 200000, 150000, block=True)),
             Inst("p1", Master("sg13g2_IOPadIn", "PAD_INPUT", 80000, 180000))]
    block = SimpleNamespace(getInsts=lambda: insts, getDbUnitsPerMicron=lambda: 1000)
    assert antenna.cell_area_um2(block) == pytest.approx((1.92 + 11.04) * 3.78)


# the ranking key's rounding

def measure(costs, intrusion=0.0, hold=0.0, near=0.0):
    return {"setup_cost": dict(costs), "intrusion": intrusion, "hold_cost": hold,
            "near_loss": near}


def test_key_elements_round_to_whole_picoseconds_away_from_zero():
    assert antenna.whole_ps(0.0004) == 1
    assert antenna.whole_ps(-0.0004) == -1
    assert antenna.whole_ps(0.0) == 0
    assert antenna.whole_ps(1e-10) == 0
    assert antenna.whole_ps(0.0015) == 2
    assert antenna.whole_ps(-0.0015) == -2


def test_key_gives_overrun_then_margins_then_setup_cost():
    failing = ["func/slow", "test/slow"]
    budget = {"func/slow": 0.799, "test/slow": 0.0}
    jump = antenna.ranking_key(measure({"func/slow": 0.005, "test/slow": 0.0}), {}, budget, failing, 1)
    diode = antenna.ranking_key(measure({"func/slow": 0.0, "test/slow": 0.002}), {}, budget, failing, 2)
    assert jump == (0, 0, 0, 5, 5, 0, 1)
    assert diode == (2, 0, 0, 2, 2, 0, 2)
    assert jump < diode


def test_key_without_a_failing_scene_leaves_the_setup_elements_at_zero():
    key = antenna.ranking_key(measure({"func/slow": 0.0}, intrusion=0.004, near=0.0021), {}, {}, [], 3)
    assert key == (0, 4, 0, 0, 0, 3, 3)


# the diode's spot

SITE = 480


def sites(fillers):
    masters = {name: Master(name, "CORE_SPACER", width) for name, width in
               (("sg13g2_fill_1", 480), ("sg13g2_fill_2", 960), ("sg13g2_fill_4", 1920),
                ("sg13g2_fill_8", 3840))}
    insts = [Inst(name, masters[master], x, y) for name, master, x, y in fillers]
    insts.append(Inst("u1", Master("sg13g2_buf_1", "CORE", 1920), 20000, 7560))
    site = SimpleNamespace(getWidth=lambda: SITE)
    block = SimpleNamespace(getInsts=lambda: insts,
                            getRows=lambda: [SimpleNamespace(getSite=lambda: site)])
    context = SimpleNamespace(
        block=block, db=SimpleNamespace(findMaster=lambda name: masters.get(name)),
        settings=SimpleNamespace(filler_cells=list(masters)))
    return antenna.Sites(context)


def test_diode_takes_the_nearest_run_that_fits():
    spots = sites([("near_a", "sg13g2_fill_1", 12000, 7560),
                   ("far_a", "sg13g2_fill_4", 30000, 7560),
                   ("far_b", "sg13g2_fill_4", 31920, 7560),
                   ("mid_a", "sg13g2_fill_4", 16000, 11340)])
    spot = spots.take(12500, 8000, 1440, 25000)
    assert spot["fillers"] == ["mid_a"]
    assert spot["y"] == 11340


def test_diode_sits_on_the_site_grid_inside_its_run_and_is_refilled():
    spots = sites([("a", "sg13g2_fill_8", 10000, 7560), ("b", "sg13g2_fill_8", 13840, 7560)])
    spot = spots.take(11000, 8000, 1440, 25000)
    assert 10000 <= spot["x"] and spot["x"] + 1440 <= 17680
    assert (spot["x"] - 10000) % SITE == 0
    assert spot["x"] <= 11000 <= spot["x"] + 1440
    taken = {"a": (10000, 13840), "b": (13840, 17680)}
    assert set(spot["fillers"]) == {name for name, (x0, x1) in taken.items()
                                    if x0 < spot["x"] + 1440 and x1 > spot["x"]}
    left = min(taken[name][0] for name in spot["fillers"])
    right = max(taken[name][1] for name in spot["fillers"])
    widths = [("sg13g2_fill_8", 3840), ("sg13g2_fill_4", 1920), ("sg13g2_fill_2", 960),
              ("sg13g2_fill_1", 480)]

    def widest_first(x0, x1):
        pieces, x = [], x0
        while x < x1:
            name, width = next(item for item in widths if item[1] <= x1 - x)
            pieces.append((name, x))
            x += width
        return pieces
    expected = widest_first(left, spot["x"]) + widest_first(spot["x"] + 1440, right)
    assert sorted(map(tuple, spot["refill"]), key=lambda piece: piece[1]) == expected


def test_run_beyond_reach_or_too_short_is_not_taken():
    spots = sites([("short", "sg13g2_fill_2", 12000, 7560),
                   ("far", "sg13g2_fill_8", 60000, 7560)])
    assert spots.take(12000, 8000, 1440, 25000) is None

LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5,
          "TopMetal1": 6, "TopMetal2": 7}

class Layer:
    def __init__(self, name, level):
        self.name, self.level = name, level

    def getName(self):
        return self.name

    def getType(self):
        return "ROUTING"

    def getRoutingLevel(self):
        return self.level


def kit_block():
    """A block whose technology has the kit's seven routing layers, for the layer arithmetic."""
    layers = {name: Layer(name, level) for name, level in LEVELS.items()}
    tech = SimpleNamespace(findLayer=layers.get, getLayers=lambda: list(layers.values()))
    return SimpleNamespace(getDb=lambda: SimpleNamespace(getTech=lambda: tech))


def violating(*names):
    return {"pins": {}, "layers": {name: LEVELS[name] for name in names}, "checkers": {"openroad"}}


# candidates, in the order of the reference table, for the signal range Metal2 to Metal5

def test_driven_net_on_metal2_gets_every_kind_in_order():
    found = antenna.candidates_for(kit_block(), violating("Metal2"), True, "Metal2", "Metal5")
    assert found == [("layer_jump", ("Metal3", "Metal5")), ("diode", None),
                     ("reroute", ("Metal4", "Metal5")), ("diode", "Metal4")]


def test_lowest_violating_metal_sets_the_layers():
    found = antenna.candidates_for(kit_block(), violating("Metal4", "Metal3"), True, "Metal2", "Metal5")
    assert found == [("layer_jump", ("Metal4", "Metal5")), ("diode", None),
                     ("reroute", ("Metal2", "Metal3"))]


def test_net_without_a_driver_gets_only_diodes():
    found = antenna.candidates_for(kit_block(), violating("Metal2"), False, "Metal2", "Metal5")
    assert [kind for kind, _ in found] == ["diode", "diode"]
    assert found[-1] == ("diode", "Metal4")


def test_candidate_starting_at_the_top_of_the_range_is_dropped():
    found = antenna.candidates_for(kit_block(), violating("Metal4"), True, "Metal2", "Metal5")
    assert ("layer_jump", ("Metal5", "Metal5")) not in found
    assert all(kind != "layer_jump" for kind, _ in found)
    assert ("reroute", ("Metal2", "Metal4")) in found


# the least key of a ranked net's measured candidates

ORDER = [("layer_jump", ("Metal3", "Metal5")), ("diode", None), ("reroute", ("Metal2", "Metal3")),
         ("diode", "Metal4")]


def chooser(spent=None):
    timing = SimpleNamespace(ledger={"func/slow": {"start_tns": {"blind": -1.5}, "budget": 0.0}},
                             spent=lambda: dict(spent or {}))
    stage = antenna.Stage.__new__(antenna.Stage)
    stage.context = SimpleNamespace(timing=timing)
    return stage


def ranked_work(trials):
    work = antenna.Work("n", {}, {}, set(), True, False)
    work.order = list(ORDER)
    work.trials = [(measure({"func/slow": cost}), kind, target) for cost, kind, target in trials]
    work.near = True
    return work


def test_least_key_goes_first():
    work = ranked_work([(0.040, "layer_jump", ("Metal3", "Metal5")), (0.000, "diode", "Metal4"),
                        (0.020, "diode", None)])
    chooser().choose(work)
    assert work.candidates == [("diode", "Metal4"), ("diode", None), ("layer_jump", ("Metal3", "Metal5"))]
    assert work.trials == []
    assert work.chosen and work.ranked


def test_later_candidate_within_the_same_picosecond_does_not_go_first():
    work = ranked_work([(0.0100, "layer_jump", ("Metal3", "Metal5")), (0.0095, "diode", None)])
    chooser().choose(work)
    assert work.candidates[0] == ("layer_jump", ("Metal3", "Metal5"))


@pytest.mark.parametrize("saving", [0.002, 0.005])
def test_later_candidate_cheaper_by_a_picosecond_or_more_goes_first(saving):
    work = ranked_work([(0.0100, "layer_jump", ("Metal3", "Metal5")), (0.0100 - saving, "diode", None)])
    chooser().choose(work)
    assert work.candidates[0] == ("diode", None)


def test_a_gain_never_ties_with_a_cost():
    work = ranked_work([(0.0004, "layer_jump", ("Metal3", "Metal5")),
                        (-0.0004, "reroute", ("Metal2", "Metal3"))])
    chooser().choose(work)
    assert work.candidates[0] == ("reroute", ("Metal2", "Metal3"))


