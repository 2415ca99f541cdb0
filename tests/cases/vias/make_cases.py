"""openroad -python -exit make_cases.py OUTPUT_FOLDER

Writes OUTPUT_FOLDER/NAME.odb for every case and OUTPUT_FOLDER/cases.json with
the via under test and what the via stage must do with it.
"""
import json
import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
TECH_LEF = os.path.join(PLATFORM, "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "sg13g2_stdcell.lef")
DIE = 20000


def new_block(name):
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    odb.read_lef(db, CELL_LEF)
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    block.setDefUnits(1000)
    block.setDieArea(odb.Rect(0, 0, DIE, DIE))

    # tracks and a gcell grid, which the router's own check needs
    grid = odb.dbGCellGrid.create(block)
    grid.addGridPatternX(0, DIE // 2000, 2000)
    grid.addGridPatternY(0, DIE // 2000, 2000)
    for layer in db.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        tracks = odb.dbTrackGrid.create(block, layer)
        pitch = layer.getPitch()
        tracks.addGridPatternX(layer.getOffset(), DIE // pitch, pitch)
        tracks.addGridPatternY(layer.getOffset(), DIE // pitch, pitch)
    return db, block


class Router:
    """Writes one net's wire as paths of points and vias."""

    def __init__(self, block, name, signal="SIGNAL"):
        self.block = block
        self.tech = block.getTech()
        self.net = odb.dbNet.create(block, name)
        self.net.setSigType(signal)
        self.wire = odb.dbWire.create(self.net)
        self.encoder = odb.dbWireEncoder()
        self.encoder.begin(self.wire)

    def path(self, layer, *points):
        self.encoder.newPath(self.tech.findLayer(layer), "ROUTED")
        for x, y in points:
            self.encoder.addPoint(x, y)
        return self

    def via(self, layer, x, y, via):
        self.encoder.newPath(self.tech.findLayer(layer), "ROUTED")
        self.encoder.addPoint(x, y)
        self.encoder.addTechVia(self.tech.findVia(via))
        return self

    def done(self):
        self.encoder.end()
        return self.net


def rail(block, name, layer, x0, y0, x1, y1):
    net = odb.dbNet.create(block, name)
    net.setSigType("GROUND")
    net.setSpecial()
    wire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox_create(wire, block.getTech().findLayer(layer), x0, y0, x1, y1, "STRIPE")
    return net


def place(block, master, name, x, y, orient="R0"):
    inst = odb.dbInst.create(block, block.getDb().findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


# each case returns the via under test and the expectation

def case_open(block):
    Router(block, "a").path("Metal2", (2400, 2000), (2400, 8000)) \
        .path("Metal3", (2400, 8000), (9000, 8000)).via("Metal2", 2400, 8000, "Via2_YX").done()
    return {"net": "a", "point": [2400, 8000], "via": "Via2_YX", "expect": "doubled",
            "why": "nothing lies near the via"}


def _crowd(block, free_east):
    Router(block, "a").path("Metal2", (2400, 2000), (2400, 8000)) \
        .path("Metal3", (2400, 8000), (9000, 8000)).via("Metal2", 2400, 8000, "Via2_YX").done()
    Router(block, "m2_west").path("Metal2", (1920, 6000), (1920, 10000)).done()
    if not free_east:
        Router(block, "m2_east").path("Metal2", (2880, 6000), (2880, 10000)).done()
    Router(block, "m3_south").path("Metal3", (1000, 7580), (10000, 7580)).done()
    Router(block, "m3_north").path("Metal3", (1000, 8420), (10000, 8420)).done()


def case_crowded(block):
    _crowd(block, free_east=False)
    return {"net": "a", "point": [2400, 8000], "via": "Via2_YX", "expect": "blocked",
            "blocker": "neighbor",
            "why": "wires on both neighbouring tracks of Metal2 and Metal3 leave no room"}


def case_east_free(block):
    _crowd(block, free_east=True)
    return {"net": "a", "point": [2400, 8000], "via": "Via2_YX", "expect": "doubled",
            "direction": "E", "why": "only the east side of Metal2 is free, along the Metal3 wire"}


def case_adjacent(block):
    for name, x in (("west", 1920), ("middle", 2400), ("east", 2880)):
        Router(block, name).path("Metal2", (x, 2000), (x, 8000)) \
            .path("Metal3", (x, 8000), (x, 9000)).via("Metal2", x, 8000, "Via2_YY").done()
    return {"net": "middle", "point": [2400, 8000], "via": "Via2_YY", "expect": "blocked",
            "blocker": "rule", "reason": "adjacent_cuts",
            "why": "the cut already has two cuts within 0.311 um, so a third breaks the adjacent-cut rule",
            "also": [{"net": "west", "point": [1920, 8000], "via": "Via2_YY", "expect": "doubled"},
                     {"net": "east", "point": [2880, 8000], "via": "Via2_YY", "expect": "doubled"}]}


def case_rail_run(block):
    rail(block, "VSS", "Metal1", 0, 0, DIE, 440)
    Router(block, "a").path("Metal1", (5000, 730), (5675, 730)) \
        .path("Metal2", (5500, 730), (5500, 3000)).via("Metal1", 5500, 730, "Via1_XY").done()
    Router(block, "m1_north").path("Metal1", (5000, 1200), (6500, 1200)).done()
    Router(block, "m2_west").path("Metal2", (4700, 0), (4700, 3000)).done()
    return {"net": "a", "point": [5500, 730], "via": "Via1_XY", "expect": "doubled",
            "kind": "via_redraw", "not_direction": ["E"],
            "why": "north, south and west are taken, and east the merged Metal1 would run over 1 um "
                   "beside the 0.44 um rail at 0.185 um, where the spacing table asks 0.22 um; a pair "
                   "moved a quarter pitch west keeps that run under 1 um"}


def case_die_edge(block):
    Router(block, "a").path("Metal2", (300, 2000), (300, 6000)) \
        .path("Metal3", (300, 6000), (5000, 6000)).via("Metal2", 300, 6000, "Via2_YX").done()
    return {"net": "a", "point": [300, 6000], "via": "Via2_YX", "expect": "doubled",
            "not_direction": ["W"], "why": "the west variant would reach past the die edge"}


def case_dont_touch(block):
    net = Router(block, "a").path("Metal2", (2400, 2000), (2400, 8000)) \
        .path("Metal3", (2400, 8000), (9000, 8000)).via("Metal2", 2400, 8000, "Via2_YX").done()
    net.setDoNotTouch(True)
    return {"net": "a", "point": [2400, 8000], "via": "Via2_YX", "expect": "blocked",
            "blocker": "dont_touch", "why": "the net is marked dont-touch in the database"}


def case_notch(block):
    Router(block, "a").path("Metal2", (2400, 2000), (2400, 8000)) \
        .path("Metal3", (2400, 8000), (9000, 8000)).via("Metal2", 2400, 8000, "Via2_YX") \
        .path("Metal2", (2880, 8300), (2880, 12000)).path("Metal3", (2880, 12000), (9000, 12000)) \
        .via("Metal2", 2880, 12000, "Via2_YX").done()
    return {"net": "a", "point": [2400, 8000], "via": "Via2_YX", "expect": "doubled",
            "not_direction": ["E"],
            "why": "east, the new Metal2 would stop 0.125 um from the net's own wire on the next "
                   "track, a notch"}


def case_flop_clock(block):
    place(block, "sg13g2_dfrbp_1", "flop", 3840, 3780)
    clock = Router(block, "clock", "CLOCK")
    clock.path("Metal2", (3840 + 6720, 3780 + 1680), (3840 + 6720, 9000))
    clock.via("Metal1", 3840 + 6720, 3780 + 1680, "Via1_YY")
    net = clock.done()
    block.findInst("flop").findITerm("CLK").connect(net)
    return {"net": "clock", "point": [3840 + 6720, 3780 + 1680], "via": "Via1_YY",
            "expect": "doubled", "kind": "via_redraw",
            "why": "the CLK pin of sg13g2_dfrbp_1 has obstructions on both sides, so no pair on "
                   "the lines through the router's cut fits, but a pair set beside it does"}


def case_xnor_pin(block):
    place(block, "sg13g2_xnor2_1", "gate", 3840, 3780)
    # the centre of pin A, RECT 1.76 1.525 2.075 1.9
    x, y = 3840 + 1920, 3780 + 1710
    net = Router(block, "a").path("Metal2", (x, y), (x, 9000)).via("Metal1", x, y, "Via1_YY").done()
    block.findInst("gate").findITerm("A").connect(net)
    return {"net": "a", "point": [x, y], "via": "Via1_YY", "expect": "blocked",
            "why": "pin A of sg13g2_xnor2_1 is ringed by pin B and an obstruction at 0.18 um, which "
                   "leaves 0.38 um of Metal1 each way against the 0.62 um that two cuts need"}


def case_shared_cut(block):
    # a double-cut via whose upper cut two single vias reach from either side
    Router(block, "centre").path("Metal1", (6000, 4000), (6000, 6000)) \
        .path("Metal2", (6000, 5435), (6000, 6000)).via("Metal1", 6000, 6000, "Via1_DC1T").done()
    for name, x in (("left", 5520), ("right", 6480)):
        Router(block, name).path("Metal1", (x, 6410), (x + (-500 if x < 6000 else 500), 6410)) \
            .path("Metal2", (x, 6410), (x, 3000)).via("Metal1", x, 6410, "Via1_YY").done()
    return {"net": "left", "point": [5520, 6410], "via": "Via1_YY", "expect": "doubled",
            "also": [{"net": "right", "point": [6480, 6410], "via": "Via1_YY", "expect": "doubled"}],
            "not_all": [["left", "S"], ["right", "S"]],
            "why": "each second cut south would be 0.29 um from the double via's upper cut, which "
                   "holds alone, but both would give that cut three neighbours within 0.311 um"}


CASES = {
    "open": case_open, "crowded": case_crowded, "east_free": case_east_free,
    "adjacent": case_adjacent, "rail_run": case_rail_run, "die_edge": case_die_edge,
    "dont_touch": case_dont_touch, "notch": case_notch, "flop_clock": case_flop_clock,
    "xnor_pin": case_xnor_pin, "shared_cut": case_shared_cut,
}


def main(folder):
    os.makedirs(folder, exist_ok=True)
    listing = {}
    for name, build in CASES.items():
        db, block = new_block(name)
        listing[name] = build(block)
        odb.write_db(db, os.path.join(folder, f"{name}.odb"))
    with open(os.path.join(folder, "cases.json"), "w") as stream:
        json.dump(listing, stream, indent=1)


if __name__ == "__main__":
    main(sys.argv[1])
