import os
from pathlib import Path
from types import SimpleNamespace

import klayout.db as kdb
import pytest

import settings
import tiny_block
from conftest import need_tool, openroad_result
from trefoil import drc
from trefoil.errors import CheckFailed
from trefoil.records import ChangeRecord

DBU = 1000
TOP = "tiny"
METAL2 = (10, 0)
MAIN_RULES = ("M1.a", "M1.b", "M2.a", "V1.a", "TM2.a")

# a stand-in deck that reports every Metal2 polygon of its input as a marker
FAKE_DECK = """source($input, $topcell)
report("stand-in deck", $report)
input({layer}, {datatype}).output("{marker}", "every Metal2 shape")
{empty}.each {{ |rule| polygons.output(rule, "declared only") }}
puts "KLayout DRC run for tables 'main' completed"
"""


def fake_deck(folder, rules=MAIN_RULES, marker="M2.a"):
    path = Path(folder) / f"deck_{len(list(Path(folder).glob('deck_*')))}.drc"
    empty = [rule for rule in rules if rule != marker]
    path.write_text(FAKE_DECK.format(layer=METAL2[0], datatype=METAL2[1], marker=marker,
                                     empty="[" + ", ".join(f'"{rule}"' for rule in empty) + "]"))
    return path


class Drawn:
    """A block as the check sees it: Metal2 boxes in one top cell, clipped on writing."""

    def __init__(self, chip, boxes=()):
        self.dbu = DBU
        self.box = kdb.Box(*chip)
        self.boxes = list(boxes)
        self.writes = 0

    def chip(self):
        return self.box

    def gds_layout(self):
        layout = kdb.Layout()
        layout.dbu = 1.0 / DBU
        shapes = layout.create_cell(TOP).shapes(layout.layer(*METAL2))
        for box in self.boxes:
            shapes.insert(kdb.Box(*box))
        return layout

    def write_gds(self, path, clip=None, built=None):
        self.writes += 1
        source = built if built is not None else self.gds_layout()
        metal = kdb.Region(source.top_cell().begin_shapes_rec(source.layer(*METAL2)))
        if clip:
            window = kdb.Region()
            for box in clip:
                window.insert(kdb.Box(*box))
            metal &= window
        layout = kdb.Layout()
        layout.dbu = 1.0 / DBU
        layout.create_cell(TOP).shapes(layout.layer(*METAL2)).insert(metal)
        layout.write(str(path))
        return path

    def fill_region(self, layer):
        return kdb.Region()

    def drawn(self, layer):
        return kdb.Region()


def context_for(deck):
    return SimpleNamespace(block=SimpleNamespace(getName=lambda: TOP),
                           settings=SimpleNamespace(drc_deck=str(deck)))


def fill_record(ident, *rects):
    return ChangeRecord(id=ident, stage="fill", kind="fill",
                        objects={"layer": "Metal2", "window": [0, 0, 1, 1]},
                        expect={"layer": "Metal2"}, after={"rects": [list(r) for r in rects]})


def found(result):
    return sorted(tuple(marker.box) for marker in result["new"])


@pytest.fixture
def klayout_check(tmp_path):
    """drc.check with the stand-in deck on a start without markers and a block with boxes."""
    need_tool("klayout")
    deck = fake_deck(tmp_path)

    def run(chip, boxes, records, start=None, folder="drc"):
        start = start or Drawn(chip)
        return drc.check(context_for(deck), Drawn(chip, boxes), start, records,
                         tmp_path / folder, threads=2)
    return run


# tiles

def region_of(boxes):
    region = kdb.Region()
    for box in boxes:
        region.insert(box)
    return region


def tile_boxes(xs, ys):
    return [kdb.Box(xs[i], ys[j], xs[i + 1], ys[j + 1])
            for j in range(len(ys) - 1) for i in range(len(xs) - 1)]


@pytest.mark.parametrize("width_um, height_um", [(40, 30), (250, 250), (251, 100), (600, 600),
                                                 (770, 775), (2492, 680)])
def test_tiles_cover_the_chip_in_equal_columns_and_rows(width_um, height_um):
    chip = kdb.Box(-7000, 3000, -7000 + width_um * DBU, 3000 + height_um * DBU)
    xs, ys = drc.chip_tiles(chip, 250 * DBU)
    assert (xs[0], xs[-1], ys[0], ys[-1]) == (chip.left, chip.right, chip.bottom, chip.top)
    for edges, length in ((xs, width_um), (ys, height_um)):
        sizes = [high - low for low, high in zip(edges, edges[1:])]
        assert min(sizes) > 0 and max(sizes) - min(sizes) <= 1, sizes
        assert max(sizes) <= 250 * DBU
        if length > 250:
            assert min(sizes) > 125 * DBU, sizes
        else:
            assert len(sizes) == 1
    tiles = tile_boxes(xs, ys)
    assert sum(tile.area() for tile in tiles) == chip.area()
    assert (kdb.Region(chip) ^ region_of(tiles)).is_empty()


def test_core_small_die_is_cut_into_sixteen_tiles():
    xs, ys = drc.chip_tiles(kdb.Box(0, 0, 770 * DBU, 775 * DBU), int(drc.TILE_UM * DBU))
    assert (len(xs) - 1) * (len(ys) - 1) == 16


def test_each_tile_the_area_reaches_is_one_run_on_the_area_within_its_border():
    chip = kdb.Box(0, 0, 600 * DBU, 600 * DBU)
    area = kdb.Region()
    area.insert(kdb.Box(50000, 50000, 70000, 60000))
    area.insert(kdb.Box(190000, 300000, 230000, 320000))
    area.insert(kdb.Box(190000, 320000, 200000, 390000))
    runs, xs, ys = drc.tile_runs(area, chip, DBU)
    assert xs == [0, 200000, 400000, 600000] and ys == xs
    assert sorted(run["tile"] for run in runs) == [(0, 0), (0, 1), (1, 1)]
    border = 12 * DBU
    for run in runs:
        column, row = run["tile"]
        grown = kdb.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]).enlarged(border, border)
        clip = [kdb.Box(*box) for box in run["clip"]]
        assert sum(box.area() for box in clip) == (area & kdb.Region(grown)).area()
        assert (region_of(clip) ^ (area & kdb.Region(grown))).is_empty()


@pytest.mark.parametrize("box", [(199000, 104000, 201500, 105000), (150000, 199000, 160000, 201000),
                                 (199500, 399500, 200500, 400500), (10, 10, 20, 20),
                                 (599000, 599000, 600000, 600000)])
def test_marker_belongs_to_the_tile_that_holds_its_centre(box):
    xs = ys = [0, 200000, 400000, 600000]
    column, row = drc.owner(box, xs, ys)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    assert xs[column] <= centre[0] <= xs[column + 1] and ys[row] <= centre[1] <= ys[row + 1]


# markers of the tiled check

CHIP = (0, 0, 600000, 600000)


def test_marker_across_a_tile_line_counts_once(klayout_check):
    across = (199000, 104000, 201500, 105000)
    # 11 um into the right tile, so within 1 um of the left run's border
    beyond = (209500, 106000, 211500, 107000)
    result = klayout_check(CHIP, [across, beyond],
                           [fill_record("F000001", (190000, 100000, 210000, 110000))])
    assert found(result) == sorted([across, beyond])
    assert result["whole_block"] is False


def test_markers_within_a_micron_of_a_clip_edge_are_dropped(klayout_check):
    inside = (104000, 104000, 105000, 105000)
    cut = (94000, 104000, 96000, 105000)
    close = (95500, 106000, 96500, 107000)
    clear = (96500, 108000, 97500, 109000)
    result = klayout_check(CHIP, [inside, cut, close, clear],
                           [fill_record("F000001", (100000, 100000, 110000, 110000))])
    assert found(result) == sorted([inside, clear])


def test_markers_along_the_chip_edge_are_kept(klayout_check):
    on_edge = (0, 305000, 1000, 306000)
    near_edge = (500, 307000, 1500, 308000)
    corner = (599000, 599000, 600000, 600000)
    cut = (14500, 305000, 15500, 306000)
    near_clip = (5000, 314000, 6000, 314500)
    result = klayout_check(CHIP, [on_edge, near_edge, corner, cut, near_clip],
                           [fill_record("F000001", (0, 300000, 10000, 310000)),
                            fill_record("F000002", (590000, 590000, 600000, 600000))])
    assert found(result) == sorted([on_edge, near_edge, corner])


def test_area_over_half_the_chip_checks_the_whole_chip(klayout_check):
    chip = (0, 0, 300000, 300000)
    far = (280000, 280000, 281000, 281000)
    part = klayout_check(chip, [far], [fill_record("F000001", (0, 0, 190000, 190000))],
                         folder="part")
    assert part["whole_block"] is False and found(part) == []
    whole = klayout_check(chip, [far], [fill_record("F000001", (0, 0, 220000, 220000))],
                          folder="whole")
    assert whole["whole_block"] is True and found(whole) == [far]


def test_start_markers_are_taken_again_for_an_equal_clip(klayout_check):
    old = (104000, 104000, 105000, 105000)
    added = (106000, 106000, 107000, 107000)
    start = Drawn(CHIP, [old])
    records = [fill_record("F000001", (100000, 100000, 110000, 110000))]
    first = klayout_check(CHIP, [old, added], records, start=start, folder="first")
    assert found(first) == [added] and first["start"] == 1
    written = start.writes
    assert written == 1

    second = klayout_check(CHIP, [old, added], records, start=start, folder="second")
    assert start.writes == written
    assert found(second) == [added] and second["start"] == 1

    # a window in another tile changes that tile's clip alone
    elsewhere = records + [fill_record("F000002", (500000, 500000, 510000, 510000))]
    third = klayout_check(CHIP, [old, added], elsewhere, start=start, folder="third")
    assert start.writes == written + 1
    assert found(third) == [added]


# the deck's report

def tiny_gds(folder):
    layout = kdb.Layout()
    layout.dbu = 1.0 / DBU
    layout.create_cell(TOP).shapes(layout.layer(*METAL2)).insert(kdb.Box(0, 0, 1000, 200))
    path = Path(folder) / "tiny.gds"
    layout.write(str(path))
    return path


def test_stand_in_deck_with_the_main_rules_runs(tmp_path):
    need_tool("klayout")
    markers = drc.run_deck(fake_deck(tmp_path), tiny_gds(tmp_path), TOP, tmp_path / "run",
                           "probe", DBU, minutes=5)
    assert [(marker.rule, tuple(marker.box)) for marker in markers] == [("M2.a", (0, 0, 1000, 200))]


@pytest.mark.parametrize("rules", [("X.a", "X.b")] + [
    tuple(rule for rule in MAIN_RULES if rule != missing) for missing in MAIN_RULES],
    ids=["other rules only"] + [f"no {rule}" for rule in MAIN_RULES])
def test_report_without_the_main_rules_fails(tmp_path, rules):
    need_tool("klayout")
    deck = fake_deck(tmp_path, rules, marker=rules[0])
    with pytest.raises(CheckFailed):
        drc.run_deck(deck, tiny_gds(tmp_path), TOP, tmp_path / "run", "probe", DBU, minutes=5)


def test_closing_check_with_another_deck_fails(tmp_path):
    need_tool("klayout")
    deck = fake_deck(tmp_path, ("X.a", "X.b"), marker="X.a")
    with pytest.raises(CheckFailed):
        drc.check(context_for(deck), Drawn(CHIP, [(104000, 104000, 105000, 105000)]), Drawn(CHIP),
                  [fill_record("F000001", (100000, 100000, 110000, 110000))], tmp_path / "drc",
                  threads=2)


# the kit's deck on the tiny block

@pytest.fixture(scope="module")
def tiled_probe(tmp_path_factory):
    need_tool("klayout")
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / \
        "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"
    if not deck.is_file():
        pytest.fail(f"the kit's DRC deck {deck} is missing")
    folder = tmp_path_factory.mktemp("tiles")
    tiny_block.write(folder)
    data = tiny_block.settings_data()
    data["kit"]["drc_deck"] = str(deck)
    settings.write(folder, data)
    return openroad_result("drc_tiles_probe.py", folder / "block.toml", folder / "drc",
                           "--tile-um", 20, cwd=folder, timeout=900)


def markers_of(run):
    return sorted((marker["rule"], tuple(marker["box"]), tuple(marker["records"]))
                  for marker in run["new"])


def test_tile_size_follows_tile_um(tiled_probe):
    assert tiled_probe["module"]["tiles"] == 4


def test_tiled_check_finds_what_one_run_finds(tiled_probe):
    tiled, single = tiled_probe["tiled"], tiled_probe["single"]
    assert tiled["tiles"] == 4 and single["tiles"] == 1
    assert markers_of(tiled) == markers_of(single)
    assert (tiled["start"], tiled["now"]) == (single["start"], single["now"])

    # the planted filler must give markers across the tile lines x = 20 um and y = 15 um
    boxes = [marker["box"] for marker in tiled["new"]]
    assert any(box[0] < 20000 < box[2] for box in boxes), boxes
    assert any(box[1] < 15000 < box[3] for box in boxes), boxes
    assert {ident for marker in tiled["new"] for ident in marker["records"]} == \
        {"F000001", "F000002", "F000003", "F000004"}
