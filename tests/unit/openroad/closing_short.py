"""Wire records drawn into the block as the antenna stage leaves its router's work, with
no check against other nets, then closing on the antenna stage."""
import argparse
import importlib
from dataclasses import asdict

import orkit
from trefoil import routing, wires
from trefoil.records import ChangeList
from trefoil.stages import base, closing

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
block = context.block
start = orkit.digest(block)

# the router has already moved the wires when the stage writes its record, so the
# editor only keeps the wires from before
for record in ChangeList.read(arguments.changes).records:
    before = {}
    for name, state in sorted(record.after["wires"].items()):
        net = block.findNet(name)
        before[name] = wires.state(block, net)
        wires.restore(block, net, state)
    routing.refresh_index(context, before)
    base.EDITORS[record.kind].keep(record, before)
    context.changes.add(record)
planted = orkit.digest(block)

verdict = closing.run(context, ["antenna"])
orkit.emit({"start": start, "planted": planted, "closed": orkit.digest(block),
            "verdict": verdict,
            "records": {r.id: {"status": r.status, "reason": r.reason}
                        for r in context.changes.records},
            "drc": context.figures.get("drc"),
            "leftovers": [asdict(item) for item in context.leftovers]})
