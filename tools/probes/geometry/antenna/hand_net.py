"""Redraw the net late: a long Metal2 run on the gate side, joined to its driver only by Metal3."""

import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
layers = {name: block.getTech().findLayer(name) for name in ("Metal1", "Metal2", "Metal3")}
vias = {name: block.getTech().findVia(name) for name in ("Via1_YY", "Via2_YX")}


def at(inst, x, y):
    box = block.findInst(inst).getBBox()
    return box.xMin() + x, box.yMin() + y


gate_x, gate_y = at("late_high", 465, 1685)
drain_x, drain_y = at("late_low", 970, 1500)
turn_y = 206400

net = block.findNet("late")
if net.getWire() is not None:
    odb.dbWire_destroy(net.getWire())
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(layers["Metal1"], "ROUTED")
encoder.addPoint(gate_x, gate_y)
encoder.addTechVia(vias["Via1_YY"])
encoder.addPoint(gate_x, turn_y)
encoder.addTechVia(vias["Via2_YX"])
encoder.addPoint(drain_x, turn_y)
encoder.addTechVia(vias["Via2_YX"])
encoder.addPoint(drain_x, drain_y)
encoder.addTechVia(vias["Via1_YY"])
encoder.end()

print(f"late: gate at ({gate_x}, {gate_y}), drain at ({drain_x}, {drain_y}), Metal2 run {(gate_y - turn_y) / 1000:.2f} um")
design.writeDb(os.environ["ODB"])
odb.write_def(block, os.environ["DEF"])
