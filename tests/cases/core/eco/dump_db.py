import json
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = [iterm.getIoType(), net.getName() if net else None]
    instances[inst.getName()] = {
        "master": master.getName(), "type": master.getType(), "status": inst.getPlacementStatus(),
        "x": (box.xMin() + box.xMax()) // 2, "y": (box.yMin() + box.yMax()) // 2, "pins": pins,
    }
ports = {bterm.getName(): [bterm.getIoType(), bterm.getNet().getName() if bterm.getNet() else None]
         for bterm in block.getBTerms()}
nets = {net.getName(): {"sig": net.getSigType(), "dont_touch": net.isDoNotTouch()} for net in block.getNets()}
json.dump({"units": block.getDbUnitsPerMicron(), "instances": instances, "ports": ports, "nets": nets},
          open(sys.argv[2], "w"))
