"""The fill stage, then closing's undo of one fill record, then the stage's closing passes."""
import argparse
from dataclasses import asdict

import orkit
from trefoil.stages import base, fill

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("layer")
parser.add_argument("reason")
arguments = parser.parse_args()

context = orkit.context(arguments.settings)
fill.run(context)
target = next(r for r in context.changes.applied("fill") if r.objects["layer"] == arguments.layer)
base.undo_record(context, target)
target.reason = arguments.reason
context.timing.forget([target])
first = fill.closing_pass(context)
second = fill.closing_pass(context)
added = [{"id": r.id, "layer": r.objects["layer"], "status": r.status, "rects": r.after["rects"],
          "keepout": r.expect.get("keepout")} for r in first]
orkit.emit({"undone": {"id": target.id, "rects": target.after["rects"]}, "first": added,
            "second": [r.id for r in second],
            "leftovers": [asdict(item) for item in context.leftovers],
            "figures": context.figures.get("fill_closing")})
