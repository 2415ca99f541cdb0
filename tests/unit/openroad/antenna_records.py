"""Antenna records made from two versions of a block: the start and the block as the
change should leave it. The records are written with the tool's own wire states."""
import argparse
import json

import orkit
from trefoil import config, wires
from trefoil.records import ChangeList, ChangeRecord
from trefoil.stages import antenna

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("target")
parser.add_argument("kind", choices=["layer_jump", "reroute", "diode"])
parser.add_argument("changes")
parser.add_argument("--net", default="mid")
parser.add_argument("--pin", default="u2/A")
arguments = parser.parse_args()

_, _, start = orkit.open_block(config.load(arguments.start))
_, _, target = orkit.open_block(config.load(arguments.target))
net = arguments.net
expect = {"wires": {net: wires.digest(wires.items_of(start.findNet(net)))}}
after = {"wires": {net: wires.state(target, target.findNet(net))}}
objects = {"net": net, "layer": "Metal3", "min_layer": "Metal2", "max_layer": "Metal3"}
if arguments.kind == "diode":
    names = {inst.getName() for inst in target.getInsts()}
    removed = [inst for inst in start.getInsts() if inst.getName() not in names]
    olds = {inst.getName() for inst in start.getInsts()}
    added = [inst for inst in target.getInsts() if inst.getName() not in olds]
    diode = next(inst for inst in added if inst.getMaster().getName() == "sg13g2_antennanp")
    expect["fillers"] = [antenna.filler_row(inst) for inst in removed]
    after["instance"] = {**antenna.filler_row(diode), "pin": "A",
                         "supplies": antenna.supplies_of(diode)}
    after["fillers"] = [antenna.filler_row(inst) for inst in added if inst is not diode]
    objects = {"net": net, "pin": arguments.pin, "instance": diode.getName(), "layer": "Metal2"}
changes = ChangeList("tiny", 1000, orkit.digest(start))
changes.add(ChangeRecord(id="A000001", stage="antenna", kind=arguments.kind, objects=objects,
                         expect=expect, after=after, nets=[net], affected_nets=[net]))
changes.write(arguments.changes)
orkit.emit({"start": orkit.digest(start), "target": orkit.digest(target)})
