"""A wire record of a given stage made from two versions of a block: the start and the
block as the change should leave it."""
import argparse

import orkit
from trefoil import config, wires
from trefoil.records import ChangeList, ChangeRecord

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("target")
parser.add_argument("changes")
parser.add_argument("--net", default="out")
parser.add_argument("--stage", default="vias")
parser.add_argument("--id", default="V000001")
arguments = parser.parse_args()

_, _, start = orkit.open_block(config.load(arguments.start))
_, _, target = orkit.open_block(config.load(arguments.target))
net = arguments.net
expect = {"wires": {net: wires.digest(wires.items_of(start.findNet(net)))}}
after = {"wires": {net: wires.state(target, target.findNet(net))}}
objects = {"net": net, "layer": "Metal3", "min_layer": "Metal2", "max_layer": "Metal3"}
changes = ChangeList("tiny", 1000, orkit.digest(start))
changes.add(ChangeRecord(id=arguments.id, stage=arguments.stage, kind="reroute", objects=objects,
                         expect=expect, after=after, nets=[net], affected_nets=[net]))
changes.write(arguments.changes)
orkit.emit({"start": orkit.digest(start), "target": orkit.digest(target)})
