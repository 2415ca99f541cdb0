"""Apply the applied records of a change list to a fresh block, one by one, optionally undo."""
import argparse
import importlib
import json

import orkit
from trefoil.errors import Rejected
from trefoil.records import ChangeList, ChangeRecord
from trefoil.stages import base

parser = argparse.ArgumentParser()
parser.add_argument("settings")
parser.add_argument("changes")
parser.add_argument("--undo", action="store_true")
parser.add_argument("--edit", default="", help="python run on the context before replay")
arguments = parser.parse_args()

for stage in ("antenna", "vias", "fill"):
    importlib.import_module(f"trefoil.stages.{stage}")
context = orkit.context(arguments.settings)
if arguments.edit:
    exec(arguments.edit, {"context": context, "block": context.block})
start = orkit.digest(context.block)
old = ChangeList.read(arguments.changes)
outcome = {}
failed = set()
for record in old.records:
    if record.status != "applied":
        continue
    try:
        lost = failed.intersection(record.depends_on)
        if lost:
            raise Rejected(f"depends on rejected {sorted(lost)[0]}")
        base.apply_record(context, record)
        context.changes.add(record)
        outcome[record.id] = "applied"
    except Rejected as error:
        failed.add(record.id)
        outcome[record.id] = error.reason
replayed = orkit.digest(context.block)
undone = None
if arguments.undo:
    for record in reversed(context.changes.applied()):
        base.undo_record(context, record)
    undone = orkit.digest(context.block)
orkit.emit({"start": start, "replayed": replayed, "undone": undone, "outcome": outcome})
