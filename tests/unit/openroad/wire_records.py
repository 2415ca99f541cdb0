"""A change list of wire records, each taking one net from its wire in one block to its
wire in another, written with the tool's own wire states."""
import argparse
import json

import orkit
from trefoil import config, wires
from trefoil.records import ChangeList, ChangeRecord

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changes")
parser.add_argument("records", help="JSON: [{id, kind, net, target, source, depends_on}], "
                                    "source and target being settings files")
arguments = parser.parse_args()

blocks = {}


def block_of(path):
    if path not in blocks:
        blocks[path] = orkit.open_block(config.load(path))[2]
    return blocks[path]


start = block_of(arguments.start)
changes = ChangeList("tiny", 1000, orkit.digest(start))
shapes = {}
for spec in json.loads(arguments.records):
    net = spec["net"]
    source = block_of(spec.get("source", arguments.start))
    target = block_of(spec["target"])
    changes.add(ChangeRecord(
        id=spec["id"], stage="antenna", kind=spec["kind"],
        objects={"net": net, "layer": "Metal3", "min_layer": "Metal2", "max_layer": "Metal3"},
        expect={"wires": {net: wires.digest(wires.items_of(source.findNet(net)))}},
        after={"wires": {net: wires.state(target, target.findNet(net))}},
        nets=[net], affected_nets=[net], depends_on=spec.get("depends_on", [])))
    shapes[spec["id"]] = wires.shapes(target.findNet(net))
changes.write(arguments.changes)
orkit.emit({"start": orkit.digest(start),
            "start_shapes": {net.getName(): wires.shapes(net) for net in start.getNets()},
            "shapes": shapes})
